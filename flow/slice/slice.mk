SLICE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SLICE_INCLUDER_GOAL := $(.DEFAULT_GOAL)
SLICE_ROOT := $(abspath $(SLICE_DIR)/../..)
include $(SLICE_ROOT)/tools/tools.mk

# SETTINGS
SLICE_FILE_LIST ?= $(SLICE_ROOT)/rtl/slice.f
SLICE_PARAMS ?=
SLICE_VARIANT ?= base
SLICE_WORK ?= $(SLICE_ROOT)/build/flow-slice
SLICE_THREADS ?= 4
SLICE_SDC := $(SLICE_ROOT)/constraints/tsd_slice.sdc
SLICE_SYNTH_DIR = $(SLICE_WORK)/synth/$(SLICE_VARIANT)
SLICE_NETLIST = $(SLICE_SYNTH_DIR)/tsd_slice.v
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/tsd_slice/$(SLICE_VARIANT)
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/tsd_slice/$(SLICE_VARIANT)
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/tsd_slice/$(SLICE_VARIANT)
# The grade ghz keeps its slice views apart (flow/grades.mk).
SLICE_VIEWS_DIR ?= $(SLICE_ROOT)/build/views$(if $(filter ghz%,$(SLICE_VARIANT)),-ghz)

# The platform's list, plus DFFHQx4, which has no scan twin. Scan flops and
# clock gates come only from the scan swap and the RTL's own instances.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow is told that its own synthesis results are up to date, so each
# call starts from the netlist made here.
SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_DIR)/config.mk WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=$(SLICE_VARIANT) \
  NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS="$(SLICE_DONT_USE)" \
  SYNTH_NETLIST_FILES=$(SLICE_NETLIST) \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-timing slice-ci \
  slice-def slice-views slice-image slice-targets slice-signoff

# SYNTHESIS
slice-synth: $(SLICE_NETLIST)

SLICE_SOURCES = $(foreach file,$(shell grep -v '^ *[#/]' $(SLICE_FILE_LIST) 2>/dev/null),\
  $(if $(filter /%,$(file)),$(file),$(SLICE_ROOT)/$(file)))

# The parameters and the hashes of the inputs are kept in a file that is
# rewritten only when they change, so that synthesis follows content, not
# dates.
$(SLICE_SYNTH_DIR)/inputs: slice-force
	mkdir -p $(@D)
	{ echo '$(SLICE_PARAMS)' $(call grade_env,$(call grade_of,$(SLICE_VARIANT))); sha256sum $(SLICE_FILE_LIST) $(SLICE_SDC) $(SLICE_SOURCES) $(TOOLS_DIR)/synth.tcl; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: slice-force
slice-force:

$(SLICE_NETLIST): $(SLICE_SYNTH_DIR)/inputs
	cd $(SLICE_ROOT) && $(call synthesize,tsd_slice,$(SLICE_FILE_LIST),$(SLICE_SDC),$@,$(SLICE_SYNTH_DIR),$(SLICE_DONT_USE),$(SLICE_PARAMS))
	cat $(SLICE_SYNTH_DIR)/cell_counts.txt

# make's -o keeps the flow from remaking the netlist, and also from seeing
# that it changed, so a new netlist clears every stage after it by hand.
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST)
	mkdir -p $(SLICE_RESULTS)
	rm -f $(SLICE_RESULTS)/1_synth.* $(SLICE_RESULTS)/[2-6]_*
	cp $< $@
	cp $< $(SLICE_RESULTS)/1_synth.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc

# FLOORPLAN AND PLACEMENT
slice-floorplan: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) floorplan

slice-place: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) place

$(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) $@

# CLOCK TREE AND ROUTING
slice-cts: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) cts

# Global routing alone, to judge congestion and timing before the detailed
# routing.
slice-grt: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) grt

slice-route: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) route

$(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) $@

# FINAL DATABASE AND GDS
slice-final: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) finish

SLICE_TIMING_STAGE ?= 3_place
SLICE_TIMING_MODE ?= func

slice-timing: $(SLICE_RESULTS)/$(SLICE_TIMING_STAGE).odb
	for corner in slow fast; do \
	  STAGE=$(SLICE_TIMING_STAGE) REPORT_CORNER=$$corner SIGNOFF_MODE=$(SLICE_TIMING_MODE) \
	    $(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_DIR)/timing.tcl \
	    RUN_LOG_NAME_STEM=timing_$(SLICE_TIMING_STAGE)_$(SLICE_TIMING_MODE)_$$corner > /dev/null || exit 1; \
	done
	for corner in slow fast; do \
	  echo "$(SLICE_TIMING_MODE) $$corner:"; \
	  grep -h '^tns\|^wns\|^worst slack\|utilization' \
	    $(SLICE_LOGS)/timing_$(SLICE_TIMING_STAGE)_$(SLICE_TIMING_MODE)_$$corner.log; \
	done

# SLICE TARGETS
# Utilization, threshold voltage share, the clock tree and the routing layers,
# which sign-off does not judge, at each corner.
SLICE_TARGETS_STAGE ?= 6_final

slice-targets: $(SLICE_RESULTS)/$(SLICE_TARGETS_STAGE).odb
	for corner in slow fast; do \
	  STAGE=$(SLICE_TARGETS_STAGE) REPORT_CORNER=$$corner \
	    $(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_ROOT)/scripts/slice_targets.tcl \
	    RUN_LOG_NAME_STEM=targets_$(SLICE_TARGETS_STAGE)_$$corner > /dev/null || exit 1; \
	done
	status=0; for corner in slow fast; do \
	  grep -h '^slice_targets' $(SLICE_LOGS)/targets_$(SLICE_TARGETS_STAGE)_$$corner.log; \
	  grep -q '^slice_targets: pass' $(SLICE_LOGS)/targets_$(SLICE_TARGETS_STAGE)_$$corner.log || status=1; \
	done; exit $$status

# CI
# The flow runs through global placement. The checks then fail on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# unconnected supply.
slice-ci: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) $(SLICE_RESULTS)/3_3_place_gp.odb
	for mode in func shift; do \
	  STAGE=3_3_place_gp SIGNOFF_MODE=$$mode \
	    $(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_DIR)/checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode; \
	  grep -q '^checks.tcl: pass$$' $(SLICE_LOGS)/ci_checks_$$mode.log || exit 1; \
	done

# HAND-OFF
slice-def: $(SLICE_RESULTS)/3_place.def

$(SLICE_RESULTS)/%.def: $(SLICE_RESULTS)/%.odb
	STAGE=$* $(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_DIR)/write_def.tcl RUN_LOG_NAME_STEM=write_def

# The top times the slice by these views. They are written from the routed
# database unless SLICE_VIEWS_STAGE names an earlier one.
SLICE_VIEWS_STAGE ?= 6_final

slice-views: $(SLICE_RESULTS)/$(SLICE_VIEWS_STAGE).odb
	for corner in slow fast typ; do \
	  STAGE=$(SLICE_VIEWS_STAGE) VIEW_CORNER=$$corner VIEWS_DIR=$(SLICE_VIEWS_DIR) \
	    $(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_DIR)/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

SLICE_IMAGE_STAGE ?= 6_final
SLICE_IMAGE ?= $(SLICE_WORK)/slice_routed.png

slice-image: $(SLICE_RESULTS)/$(SLICE_IMAGE_STAGE).def
	STAGE=$(SLICE_IMAGE_STAGE) QT_QPA_PLATFORM=offscreen IMAGE=$(SLICE_IMAGE) \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_DIR)/image.tcl RUN_LOG_NAME_STEM=image OPENROAD_EXE=$(shell command -v openroad)

# SIGN-OFF
# The whole run by default. SLICE_SIGNOFF_ARGS can narrow it, for example to
# --only layout,timing,decks,logic --out build/signoff/slice-layout.
SLICE_SIGNOFF_ARGS ?=

# SLICE_VARIANT=ghz signs off the 1 GHz grade's slice (signoff/tsd_slice_ghz.toml).
SLICE_SIGNOFF_NAME = tsd_slice$(if $(filter ghz%,$(SLICE_VARIANT)),_ghz)

slice-signoff:
	cd $(SLICE_ROOT) && signoff run signoff/$(SLICE_SIGNOFF_NAME).toml -j $(SLICE_THREADS) $(SLICE_SIGNOFF_ARGS)

# The including Makefile keeps its own default goal.
.DEFAULT_GOAL := $(SLICE_INCLUDER_GOAL)
