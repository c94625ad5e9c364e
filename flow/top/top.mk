TOP_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT := $(abspath $(TOP_DIR)/../..)
include $(TOP_ROOT)/tools/tools.mk

# SETTINGS
TOP_VARIANT ?= base
TOP_WORK ?= $(TOP_ROOT)/build/flow-top
TOP_THREADS ?= 4
TOP_SDC := $(TOP_ROOT)/constraints/tsd_top.sdc
TOP_SLICE_FILE_LIST ?= $(TOP_ROOT)/rtl/slice.f
TOP_FILE_LIST ?= $(TOP_ROOT)/rtl/top.f
# The grade ghz (flow variant ghz) has its own synthesis and takes the slice of its grade, its views and
# its tree (flow/grades.mk). Its layout has the compact outline.
TOP_GHZ = $(filter ghz,$(GRADE))
TOP_GRADE_VARIANT = $(if $(TOP_GHZ),ghz,base)
TOP_VIEWS_DIR ?= $(TOP_ROOT)/build/views$(if $(TOP_GHZ),-ghz)
TOP_SLICE_RESULTS ?= $(TOP_ROOT)/build/flow-slice/results/asap7/tsd_slice/$(TOP_GRADE_VARIANT)
TOP_SLICE_LEF ?= $(TOP_VIEWS_DIR)/tsd_slice.lef
TOP_SLICE_SLOW_LIB ?= $(TOP_VIEWS_DIR)/tsd_slice_slow.lib
TOP_SLICE_FAST_LIB ?= $(TOP_VIEWS_DIR)/tsd_slice_fast.lib
# The compact outline's spine (plan, section Spine), on the 0.192 um grid. Flow variants compact* take
# it; base and eco1 keep release 1.1's 129.6 um (flow/top/config.mk).
TOP_COMPACT_SPINE ?= 88.896
# Width of the cell-free lane for the mesh wires along the compact spine's right edge (flow/top/partitions.tcl).
TOP_COMPACT_LANE ?= 10.368
TOP_COMPACT_DENSITY ?= 0.40
TOP_COMPACT_RC_TARGET ?= 0.9
# Synthesis is the same for every variant of a grade: base's netlist, which the other layouts of
# release 1.2's grade copy, and ghz's own.
TOP_SYNTH_DIR = $(TOP_WORK)/synth/$(TOP_GRADE_VARIANT)
TOP_BASE_RESULTS = $(TOP_WORK)/results/asap7/tsd_top/$(TOP_GRADE_VARIANT)
TOP_SYNTH_NETLIST = $(TOP_BASE_RESULTS)/1_synth.v
TOP_RESULTS = $(TOP_WORK)/results/asap7/tsd_top/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/tsd_top/$(TOP_VARIANT)
TOP_NETLIST = $(TOP_RESULTS)/1_synth.v
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow is told that its own synthesis results are up to date, so each call starts from the netlist
# made here. A new netlist removes the flow's first database, which the flow then rebuilds from it.
# $(call top_flow,VARIANT) is the flow on one variant's results: base is the layout from the netlist,
# eco1 the ECO on it (eco/eco.mk).
top_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(1) \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
  TOP_COMPACT_SPINE=$(TOP_COMPACT_SPINE) TOP_COMPACT_LANE=$(TOP_COMPACT_LANE) \
  TOP_COMPACT_DENSITY=$(TOP_COMPACT_DENSITY) TOP_COMPACT_RC_TARGET=$(TOP_COMPACT_RC_TARGET) \
  TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_SLOW_LIB=$(TOP_SLICE_SLOW_LIB) TOP_SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB) \
  TOP_SLICE_TYP_LIB=$(TOP_VIEWS_DIR)/tsd_slice_typ.lib TOP_SLICE_GDS=$(TOP_SLICE_RESULTS)/6_final.gds \
  TOP_SLICE_SCAN_CHAINS=$(TOP_SLICE_RESULTS)/scan_chains.txt TOP_SLICE_TREE_DIR=$(TOP_SLICE_TREE_DIR) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_FLOW = $(call top_flow,$(TOP_VARIANT))

# The hand-off, flat timing, targets and the scan simulation read the compact top unless
# TOP_FINAL_VARIANT names another: ghz the 1 GHz grade's, base and eco1 release 1.0's and 1.1's
# (eco/eco.mk, at the commit that the README names).
TOP_FINAL_VARIANT ?= compact
TOP_FINAL_RESULTS = $(TOP_WORK)/results/asap7/tsd_top/$(TOP_FINAL_VARIANT)

# What depends on the outline is kept apart for each: TOP_FINAL_VARIANT=compact names the compact top's
# hand-off folder, flat timing, targets and sign-off configuration.
# TOP_FINAL_VARIANT=ghz names the grade's, which has the compact outline.
TOP_FINAL_COMPACT = $(filter compact% ghz%,$(TOP_FINAL_VARIANT))
TOP_OUTLINE_SUFFIX = $(if $(filter ghz%,$(TOP_FINAL_VARIANT)),_ghz,$(if $(TOP_FINAL_COMPACT),_compact))

.PHONY: top-synth top-floorplan top-place top-ci-early top-timing top-congestion top-ir top-floorplan-image top-placed-image \
  top-cts top-grt top-route top-final top-flat-timing top-flat-timing-bad-input top-flat-timing-untimed-input top-targets top-routed-image top-eco-image top-views top-signoff

# SYNTHESIS
# The partitions stay tsd_slice instances, timed by their slow view.
top-synth: $(TOP_SYNTH_NETLIST)

TOP_SOURCES = $(foreach file,$(shell grep -hv '^ *[#/]' $(TOP_SLICE_FILE_LIST) $(TOP_FILE_LIST) 2>/dev/null),\
  $(if $(filter /%,$(file)),$(file),$(TOP_ROOT)/$(file)))

# The hashes of the inputs are kept in a file that is rewritten only when they change, so that synthesis
# follows content, not dates.
$(TOP_SYNTH_DIR)/inputs: top-force | $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW_LIB)
	mkdir -p $(@D)
	{ echo $(call grade_env,$(GRADE)); sha256sum $(TOP_SLICE_FILE_LIST) $(TOP_FILE_LIST) $(TOP_SOURCES) $(TOP_SDC) \
	  $(TOP_SLICE_LEF) $(TOP_SLICE_SLOW_LIB) $(TOOLS_DIR)/synth.tcl; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: top-force
top-force:

$(TOP_SYNTH_NETLIST): $(TOP_SYNTH_DIR)/inputs
	mkdir -p $(TOP_SYNTH_DIR)
	cd $(TOP_ROOT) && $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl -top tsd_top -f $(TOP_SLICE_FILE_LIST) -f $(TOP_FILE_LIST) \
	  -blackbox tsd_slice -sdc $(TOP_SDC) -o $(TOP_SYNTH_DIR)/tsd_top.v -reports $(TOP_SYNTH_DIR) \
	  $(foreach lib,$(SYNTH_LIBS) $(TOP_SLICE_SLOW_LIB),-lib $(lib)) $(foreach lef,$(SYNTH_LEFS) $(TOP_SLICE_LEF),-lef $(lef)) \
	  -dont_use "$(TOP_DONT_USE)" -threads $(TOP_THREADS) > $(TOP_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1; }
	cat $(TOP_SYNTH_DIR)/cell_counts.txt
	mkdir -p $(TOP_BASE_RESULTS)
	cp $(TOP_SDC) $(TOP_BASE_RESULTS)/1_2_yosys.sdc
	cp $(TOP_SYNTH_DIR)/tsd_top.v $(TOP_BASE_RESULTS)/1_2_yosys.v
	cp $(TOP_SYNTH_DIR)/tsd_top.v $@
	rm -f $(TOP_BASE_RESULTS)/1_synth.odb

# Another variant's layout starts from a copy of the netlist, taken again only when its content changes,
# so that the copy's date stays as it was otherwise.
ifneq ($(TOP_NETLIST),$(TOP_SYNTH_NETLIST))
.PHONY: top-netlist-copy
top-netlist-copy: $(TOP_SYNTH_NETLIST)
	mkdir -p $(dir $(TOP_NETLIST))
	if ! cmp -s $< $(TOP_NETLIST); then \
	  cp $(TOP_BASE_RESULTS)/1_2_yosys.sdc $(TOP_BASE_RESULTS)/1_2_yosys.v $(dir $(TOP_NETLIST)) \
	  && cp $< $(TOP_NETLIST) && rm -f $(dir $(TOP_NETLIST))1_synth.odb; fi
$(TOP_NETLIST): top-netlist-copy
endif

# FLOORPLAN AND PLACEMENT
# The router's database is read by itself alone, so each stage is also written as DEF for pictures and
# for sign-off.
define top_def
	rm -f $(TOP_RESULTS)/$(1).odb.def
	$(TOP_FLOW) $(1).odb.def
	mv $(TOP_RESULTS)/$(1).odb.def $(TOP_RESULTS)/$(1).def
endef

top-floorplan: $(TOP_NETLIST)
	$(TOP_FLOW) floorplan
	$(call top_def,2_floorplan)

top-place: $(TOP_NETLIST)
	$(TOP_FLOW) place
	$(call top_def,3_place)

TOP_TIMING_STAGE ?= 3_place

top-timing:
	STAGE=$(TOP_TIMING_STAGE) REPORT_DIR=$(TOP_REPORTS)/$(TOP_TIMING_STAGE) $(TOP_FLOW) run RUN_SCRIPT=$(TOP_DIR)/timing.tcl \
	  RUN_LOG_NAME_STEM=timing_$(TOP_TIMING_STAGE) > /dev/null
	cat $(TOP_REPORTS)/$(TOP_TIMING_STAGE)/timing_summary.txt

# CLOCK TREE AND ROUTING
# The balance of the partitions against the hub takes the slice's own tree, measured on its routed layout.
TOP_SLICE_TREE_DIR = $(TOP_WORK)/targets$(if $(TOP_GHZ),-ghz)
TOP_SLICE_TREE = $(foreach corner,slow fast,$(TOP_SLICE_TREE_DIR)/slice_tree_$(corner).txt)

$(TOP_SLICE_TREE): $(TOP_SLICE_TREE_DIR)/slice_tree_%.txt: $(TOP_SLICE_RESULTS)/6_final.odb $(TOP_SLICE_RESULTS)/6_final.spef
	mkdir -p $(@D)
	$(TOP_TARGETS) TOP_TARGETS_DIR=$(@D) TOP_TARGETS_STEP=slice TOP_TARGETS_CORNER=$* $(OPENROAD_EXE) -exit -no_init -threads $(TOP_THREADS) \
	  $(TOP_ROOT)/scripts/top_targets.tcl > $(@D)/slice_$*.log 2>&1 || { tail -5 $(@D)/slice_$*.log; exit 1; }

top-cts: $(TOP_NETLIST) $(TOP_SLICE_TREE)
	$(TOP_FLOW) cts

# Global routing alone, to judge congestion and timing before the detailed routing.
top-grt: $(TOP_NETLIST) $(TOP_SLICE_TREE)
	$(TOP_FLOW) grt

top-route: $(TOP_NETLIST) $(TOP_SLICE_TREE)
	$(TOP_FLOW) route

# FINAL DATABASE, DEF AND GDS
# The GDS takes in the partition's own GDS, and the SRAMs inside it stay empty cells.
top-final: $(TOP_NETLIST) $(TOP_SLICE_TREE)
	$(TOP_FLOW) finish

# CI
# The early sign-off run reads the placed design, taps included.
TOP_EARLY_INPUT = $(TOP_RESULTS)/3_place.def

top-ci-early: top-place

# PICTURES
TOP_IMAGE = QT_QPA_PLATFORM=offscreen TOP_SLICE_LEF=$(TOP_SLICE_LEF) openroad -exit -no_init $(TOP_DIR)/image.tcl

top-floorplan-image: top-floorplan
	TOP_IMAGE_DEF=$(TOP_RESULTS)/2_floorplan.def TOP_IMAGE_POWER=true TOP_IMAGE=$(TOP_WORK)/top_floorplan.png $(TOP_IMAGE)

top-placed-image: top-place
	TOP_IMAGE_DEF=$(TOP_RESULTS)/3_place.def TOP_IMAGE_POWER=false TOP_IMAGE=$(TOP_WORK)/top_placed.png $(TOP_IMAGE)

# CONGESTION
# A global route of the placed design, its overflow by region and a map of it.
TOP_CONGESTION_STAGE ?= 3_place

top-congestion:
	STAGE=$(TOP_CONGESTION_STAGE) REPORT_DIR=$(TOP_REPORTS)/$(TOP_CONGESTION_STAGE) $(TOP_FLOW) run \
	  RUN_SCRIPT=$(TOP_DIR)/congestion.tcl RUN_LOG_NAME_STEM=congestion_$(TOP_CONGESTION_STAGE)
	python3 $(TOP_DIR)/congestion_map.py $(TOP_REPORTS)/$(TOP_CONGESTION_STAGE)/congestion_map.csv \
	  $(TOP_WORK)/top_congestion$(if $(filter-out base,$(TOP_VARIANT)),_$(TOP_VARIANT))_$(TOP_CONGESTION_STAGE).png

# STATIC DROP
# An estimate on the placed design, with the bumps of the power document as sources.
TOP_IR_STAGE ?= 3_place

top-ir:
	STAGE=$(TOP_IR_STAGE) REPORT_DIR=$(TOP_REPORTS)/$(TOP_IR_STAGE) $(TOP_FLOW) run RUN_SCRIPT=$(TOP_DIR)/ir.tcl \
	  RUN_LOG_NAME_STEM=ir_$(TOP_IR_STAGE)

# POWER FEED POINTS
# The feed points of sign-off's drop analysis depend on the outline, so each outline has its own file,
# written from the routed top of TOP_VARIANT by the static drop analysis. top-power-sources writes it
# again, and check-power-sources compares it with the committed one.
TOP_VARIANT_COMPACT = $(filter compact% ghz%,$(TOP_VARIANT))
TOP_POWER_SOURCES = $(TOP_ROOT)/signoff/tsd_top$(if $(filter ghz%,$(TOP_VARIANT)),_ghz,$(if $(TOP_VARIANT_COMPACT),_compact))_power.toml
TOP_POWER_SOURCES_NEW = $(TOP_REPORTS)/6_final/tsd_top_power.toml

.PHONY: top-power-sources check-power-sources

$(TOP_POWER_SOURCES_NEW): $(TOP_RESULTS)/6_final.odb
	$(MAKE) -f $(TOP_ROOT)/Makefile top-ir TOP_IR_STAGE=6_final TOP_VARIANT=$(TOP_VARIANT) > $(TOP_REPORTS)/top_ir_6_final.out
	{ echo "# Written by make top-power-sources (flow/top/ir.tcl on this outline's routed top):"; \
	  echo "# the bumps of the power grid document, spread over each bump's pad on the M9 straps of its own net."; \
	  echo "[power]"; cat $(TOP_REPORTS)/6_final/power_sources.toml; } > $@

top-power-sources: $(TOP_POWER_SOURCES_NEW)
	cp $< $(TOP_POWER_SOURCES)

check-power-sources: $(TOP_POWER_SOURCES_NEW)
	diff -q $< $(TOP_POWER_SOURCES)

# SPINE WIRES
# Vertical wires of the top's nets across the spine at the cut lines, by layer, and the spine width they
# need (plan, section Spine). The bad-input target is expected to fail: it removes u_slice7 from a copy
# of the DEF.
SPINE_WIRES_DEF ?= $(TOP_FINAL_RESULTS)/6_final.def
SPINE_WIRES_DIR ?= $(TOP_ROOT)/build/spine_wires$(TOP_OUTLINE_SUFFIX)
SPINE_WIRES = python3 $(TOP_ROOT)/scripts/spine_wires.py --slice-lef $(TOP_SLICE_LEF) \
  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: spine-wires spine-wires-bad-input

spine-wires:
	mkdir -p $(SPINE_WIRES_DIR)
	$(SPINE_WIRES) $(SPINE_WIRES_DEF) --csv $(SPINE_WIRES_DIR)/spine_wires.csv > $(SPINE_WIRES_DIR)/spine_wires.md
	cat $(SPINE_WIRES_DIR)/spine_wires.md

spine-wires-bad-input:
	mkdir -p $(SPINE_WIRES_DIR)
	sed '/^    - u_slice7 tsd_slice /d' $(SPINE_WIRES_DEF) > $(SPINE_WIRES_DIR)/bad_input.def
	! grep -q '^    - u_slice7 tsd_slice ' $(SPINE_WIRES_DIR)/bad_input.def
	$(SPINE_WIRES) $(SPINE_WIRES_DIR)/bad_input.def > /dev/null

# FLAT TIMING
# Both levels' routed netlists and parasitics, each corner in a session of its own. The logs and
# reports go to the hand-off.
TOP_FLAT_DIR ?= $(TOP_ROOT)/build/handoff/flat_timing$(TOP_OUTLINE_SUFFIX)
TOP_FLAT = TOP_FLAT_DIR=$(TOP_FLAT_DIR) TOP_FINAL=$(TOP_FINAL_RESULTS) SLICE_FINAL=$(TOP_SLICE_RESULTS) \
  TOP_SLICE_SDC=$(TOP_ROOT)/constraints/tsd_slice.sdc TOP_SDC=$(TOP_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

top-flat-timing:
	mkdir -p $(TOP_FLAT_DIR)
	rm -f $(TOP_FLAT_DIR)/flat_*_census.txt
	status=0; for corner in slow fast; do for mode in func shift; do \
	  $(TOP_FLAT) TOP_FLAT_CORNER=$$corner TOP_FLAT_MODE=$$mode $(OPENROAD_EXE) -exit -no_init -threads $(TOP_THREADS) \
	    $(TOP_ROOT)/scripts/flat_timing.tcl > $(TOP_FLAT_DIR)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h '^flat_timing' $(TOP_FLAT_DIR)/flat_$${mode}_$$corner.log; \
	done; done; \
	python3 $(TOP_ROOT)/scripts/flat_untimed.py $(TOP_FLAT_DIR) || status=1; exit $$status

# Seen to fail: shift holds scan_en high by case analysis again, so no mode times it. Both modes at the
# fast corner are timed, the census must name scan_en at the top and at every slice as timed in no mode,
# and the shift session must find scan enables left untimed.
TOP_FLAT_UNTIMED_DIR ?= $(TOP_ROOT)/build/flat_timing_untimed_input
top-flat-timing-untimed-input:
	mkdir -p $(TOP_FLAT_UNTIMED_DIR)
	rm -f $(TOP_FLAT_UNTIMED_DIR)/flat_*_census.txt
	sed 's/^if {$$top_mode eq "func"} {$$/if {$$top_mode eq "shift"} {\n  set_case_analysis 1 [get_ports scan_en]\n} elseif {$$top_mode eq "func"} {/' \
	  $(TOP_SDC) > $(TOP_FLAT_UNTIMED_DIR)/tsd_top.sdc
	! cmp -s $(TOP_SDC) $(TOP_FLAT_UNTIMED_DIR)/tsd_top.sdc
	for mode in func shift; do for corner in slow fast; do \
	  if [ $$corner = fast ]; then \
	    $(TOP_FLAT) TOP_SDC=$(TOP_FLAT_UNTIMED_DIR)/tsd_top.sdc TOP_FLAT_DIR=$(TOP_FLAT_UNTIMED_DIR) TOP_FLAT_CORNER=fast \
	      TOP_FLAT_MODE=$$mode $(OPENROAD_EXE) -exit -no_init -threads $(TOP_THREADS) $(TOP_ROOT)/scripts/flat_timing.tcl \
	      > $(TOP_FLAT_UNTIMED_DIR)/flat_$${mode}_fast.log 2>&1 || true; \
	  else cp $(TOP_FLAT_DIR)/flat_$${mode}_slow_census.txt $(TOP_FLAT_UNTIMED_DIR)/; fi; \
	done; done
	! python3 $(TOP_ROOT)/scripts/flat_untimed.py $(TOP_FLAT_UNTIMED_DIR) > $(TOP_FLAT_UNTIMED_DIR)/flat_untimed.log
	cat $(TOP_FLAT_UNTIMED_DIR)/flat_untimed.log
	grep -q '^flat_untimed: fast port/scan_en untimed in every mode, MISS$$' $(TOP_FLAT_UNTIMED_DIR)/flat_untimed.log
	test $$(grep -c '^flat_untimed: fast u_slice[0-7]/scan_en untimed in every mode, MISS$$' \
	  $(TOP_FLAT_UNTIMED_DIR)/flat_untimed.log) -eq 8
	grep -E '^flat_timing: shift fast scan enables: [0-9]+ pins \([0-9]+ of clock gates\), [1-9][0-9]* untimed' \
	  $(TOP_FLAT_UNTIMED_DIR)/flat_shift_fast.log

# Seen to fail: the scan inputs' minimum delay at the top is moved 300 ps early, so the slices' scan_in
# arrive before the mean clock arrival. One session must end in FAIL with an early OVER line.
TOP_FLAT_BAD_DIR ?= $(TOP_ROOT)/build/flat_timing_bad_input
top-flat-timing-bad-input:
	mkdir -p $(TOP_FLAT_BAD_DIR)
	sed 's/-min 0 \$$core_scan_in$$/-min -300 $$core_scan_in/' $(TOP_SDC) > $(TOP_FLAT_BAD_DIR)/tsd_top.sdc
	! cmp -s $(TOP_SDC) $(TOP_FLAT_BAD_DIR)/tsd_top.sdc
	! $(TOP_FLAT) TOP_SDC=$(TOP_FLAT_BAD_DIR)/tsd_top.sdc TOP_FLAT_DIR=$(TOP_FLAT_BAD_DIR) TOP_FLAT_CORNER=fast \
	  TOP_FLAT_MODE=func $(OPENROAD_EXE) -exit -no_init -threads $(TOP_THREADS) $(TOP_ROOT)/scripts/flat_timing.tcl \
	  > $(TOP_FLAT_BAD_DIR)/flat_func_fast.log 2>&1
	grep -h '^flat_timing' $(TOP_FLAT_BAD_DIR)/flat_func_fast.log | grep -E ' early -?[0-9.]+ ps of [0-9]+ OVER|FAIL'
	grep -qE ' early -?[0-9.]+ ps of [0-9]+ OVER' $(TOP_FLAT_BAD_DIR)/flat_func_fast.log
	grep -q 'FAIL, [0-9]* misses' $(TOP_FLAT_BAD_DIR)/flat_func_fast.log

# TARGETS
# Skew and insertion through both levels, with the slice's own tree from its own layout, Vt share,
# utilization, routing layers and the drop of both levels from their sign-off runs.
TOP_SIGNOFF_NAME ?= $(if $(filter ghz%,$(TOP_FINAL_VARIANT)),tsd_top_ghz,$(if $(TOP_FINAL_COMPACT),tsd_top_compact,tsd_top_eco1))
TOP_TARGETS_DIR ?= $(TOP_WORK)/targets$(TOP_OUTLINE_SUFFIX)
TOP_SIGNOFF_REPORT ?= $(TOP_ROOT)/build/signoff/$(TOP_SIGNOFF_NAME)/report.json
SLICE_SIGNOFF_REPORT ?= $(TOP_ROOT)/build/signoff/tsd_slice$(if $(TOP_GHZ),_ghz)/report.json
TOP_TARGETS = TOP_TARGETS_DIR=$(TOP_TARGETS_DIR) TOP_FINAL=$(TOP_FINAL_RESULTS) SLICE_FINAL=$(TOP_SLICE_RESULTS) \
  TOP_SLICE_SDC=$(TOP_ROOT)/constraints/tsd_slice.sdc TOP_SDC=$(TOP_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  TOP_SLICE_VIEWS=$(TOP_VIEWS_DIR) TOP_SIGNOFF_REPORT=$(TOP_SIGNOFF_REPORT) SLICE_SIGNOFF_REPORT=$(SLICE_SIGNOFF_REPORT)

top-targets:
	mkdir -p $(TOP_TARGETS_DIR)
	status=0; for step in slice top; do for corner in slow fast; do \
	  $(TOP_TARGETS) TOP_TARGETS_STEP=$$step TOP_TARGETS_CORNER=$$corner $(OPENROAD_EXE) -exit -no_init \
	    -threads $(TOP_THREADS) $(TOP_ROOT)/scripts/top_targets.tcl > $(TOP_TARGETS_DIR)/$${step}_$$corner.log 2>&1 \
	    || status=1; \
	  grep -h '^top_targets' $(TOP_TARGETS_DIR)/$${step}_$$corner.log; \
	done; done; exit $$status

top-routed-image:
	TOP_IMAGE_DEF=$(TOP_FINAL_RESULTS)/6_final.def TOP_IMAGE_POWER=routed TOP_IMAGE=$(TOP_WORK)/top_routed$(TOP_OUTLINE_SUFFIX).png $(TOP_IMAGE)

# ECO 1 at the notch: the rows beside the mesh pins with their buffers and wires, fillers and supplies
# left out.
top-eco-image:
	TOP_IMAGE_DEF=$(TOP_FINAL_RESULTS)/6_final.def TOP_IMAGE_POWER=routed TOP_IMAGE_AREA="296 0 324 32" \
	  TOP_IMAGE=$(TOP_WORK)/top_eco1_notch.png $(TOP_IMAGE)

# HAND-OFF VIEWS
# The abstract and a timing model a corner, from the routed database.
TOP_HANDOFF_DIR ?= $(TOP_ROOT)/build/handoff/tsd_top$(TOP_OUTLINE_SUFFIX)

top-views: $(TOP_FINAL_RESULTS)/6_final.odb
	for corner in slow fast typ; do \
	  STAGE=6_final VIEW_CORNER=$$corner VIEWS_DIR=$(TOP_HANDOFF_DIR) \
	    $(call top_flow,$(TOP_FINAL_VARIANT)) run RUN_SCRIPT=$(TOP_DIR)/views.tcl RUN_LOG_NAME_STEM=views_$$corner > /dev/null || exit 1; \
	done

# SIGN-OFF
# The top that TOP_FINAL_VARIANT names: compact (signoff/tsd_top_compact.toml), ghz or eco1.
# TOP_SIGNOFF_NAME=tsd_top signs off release 1.0's database, the ECO's start.
TOP_SIGNOFF_ARGS ?=

top-signoff:
	cd $(TOP_ROOT) && $(SIGNOFF) run signoff/$(TOP_SIGNOFF_NAME).toml -j $(TOP_THREADS) \
	  --out $(TOP_ROOT)/build/signoff/$(TOP_SIGNOFF_NAME) $(TOP_SIGNOFF_ARGS)
