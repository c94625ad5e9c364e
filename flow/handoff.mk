HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# TOP MODEL AGAINST THE ROUTED TOP
# The mesh ports are timed twice a corner under the func constraints, on the routed top and on its
# hand-off model alone in a wrapper, and the port slacks are compared by group. The tolerance is the
# top's smallest hold margin in sign-off (FF), the largest model error that cannot turn a met hold
# check at the top into a missed one. check-top-model compares the arcs as the model was written,
# from the SDC without its driving cell. check-top-model-driven keeps the BUFx4 driver on both sides.
# It failed at SS on release 1.0, where the model gave the driver the whole port net as a lumped pin
# load (run record top-11-model), and passes on both tops now that every long mesh input is buffered
# at its pin.
TOP_MODEL_DIR ?= $(HANDOFF_ROOT)/build/top-model$(TOP_OUTLINE_SUFFIX)
TOP_MODEL_VIEWS ?= $(TOP_HANDOFF_DIR)
TOP_MODEL_CORNERS ?= slow fast
TOP_MODEL_TOLERANCE ?= 7.2
TOP_MODEL_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_FINAL=$(TOP_FINAL_RESULTS) TOP_SLICE_VIEWS=$(TOP_VIEWS_DIR) \
  TOP_MODEL_LEF=$(TOP_MODEL_VIEWS)/tsd_top.lef

# $(call top_model_compare,OUTPUT_DIR,MODEL_DIR,CORNERS,SDC)
define top_model_compare
	mkdir -p $(1)
	status=0; for corner in $(3); do \
	  rm -f $(1)/routed_$$corner.txt $(1)/model_$$corner.txt; \
	  python3 $(HANDOFF_ROOT)/scripts/top_model.py wrapper --lib $(2)/tsd_top_$$corner.lib \
	    --out $(1)/wrapper_$$corner.v || status=1; \
	  for side in routed model; do \
	    $(TOP_MODEL_RUN) TOP_SDC=$(4) TOP_MODEL_LIB=$(2)/tsd_top_$$corner.lib TOP_MODEL_WRAPPER=$(1)/wrapper_$$corner.v \
	      TOP_MODEL_DIR=$(1) TOP_MODEL_SIDE=$$side TOP_MODEL_CORNER=$$corner $(OPENROAD_EXE) -exit -no_init \
	      -threads $(TOP_THREADS) $(HANDOFF_ROOT)/scripts/compare_top_model.tcl > $(1)/$${side}_$$corner.log 2>&1 \
	      || { tail -5 $(1)/$${side}_$$corner.log; status=1; }; \
	    grep -h '^compare_top_model' $(1)/$${side}_$$corner.log; \
	  done; \
	done; \
	python3 $(HANDOFF_ROOT)/scripts/top_model.py compare --dir $(1) --corners $(3) \
	  --tolerance $(TOP_MODEL_TOLERANCE) || status=1; \
	exit $$status
endef

.PHONY: check-top-model check-top-model-driven check-top-model-bad check-top-model-driven-bad

TOP_MODEL_UNDRIVEN_SDC = $(TOP_MODEL_DIR)/tsd_top_undriven.sdc

$(TOP_MODEL_UNDRIVEN_SDC): $(TOP_SDC)
	mkdir -p $(@D)
	test "$$(grep -c '^set_driving_cell ' $<)" = 1
	grep -v '^set_driving_cell ' $< > $@

check-top-model: $(TOP_MODEL_UNDRIVEN_SDC)
	$(call top_model_compare,$(TOP_MODEL_DIR),$(TOP_MODEL_VIEWS),$(TOP_MODEL_CORNERS),$(TOP_MODEL_UNDRIVEN_SDC))

check-top-model-driven:
	$(call top_model_compare,$(TOP_MODEL_DIR)/driven,$(TOP_MODEL_VIEWS),$(TOP_MODEL_CORNERS),$(TOP_SDC))

# A copy of the fast model with the setup arc of mesh_ready 20 ps later, compared without and with the
# driving cell. These targets are expected to fail, with the ready group over the tolerance.
TOP_MODEL_BAD_DIR ?= $(TOP_MODEL_DIR)/bad

$(TOP_MODEL_BAD_DIR)/views/tsd_top_fast.lib: $(TOP_MODEL_VIEWS)/tsd_top_fast.lib
	mkdir -p $(@D)
	python3 $(HANDOFF_ROOT)/scripts/top_model.py shift --lib $< --pin mesh_ready \
	  --timing-type setup_rising --by 20 --out $@

check-top-model-bad: $(TOP_MODEL_UNDRIVEN_SDC) $(TOP_MODEL_BAD_DIR)/views/tsd_top_fast.lib
	$(call top_model_compare,$(TOP_MODEL_BAD_DIR),$(TOP_MODEL_BAD_DIR)/views,fast,$(TOP_MODEL_UNDRIVEN_SDC))

check-top-model-driven-bad: $(TOP_MODEL_BAD_DIR)/views/tsd_top_fast.lib
	$(call top_model_compare,$(TOP_MODEL_BAD_DIR)/driven,$(TOP_MODEL_BAD_DIR)/views,fast,$(TOP_SDC))

# MESH PIN TABLE
# The table of the integration notes is rebuilt from the hand-off LEF of both tops, whose mesh pins must
# lie alike from the notch's inner corner, and must equal the committed one. The bad-input target is
# expected to fail: it moves req0_valid of the compact top from the notch to the die's left edge.
MESH_PIN_HANDOFFS ?= tsd_top_compact tsd_top_ghz
MESH_PIN_LEF ?= $(HANDOFF_DIR)/tsd_top_compact/tsd_top.lef
MESH_PIN_DIR ?= $(HANDOFF_ROOT)/build/mesh_pins
MESH_PIN_TABLE = python3 $(HANDOFF_ROOT)/scripts/mesh_pin_table.py

.PHONY: mesh-pin-table mesh-pin-table-bad-input

mesh-pin-table:
	mkdir -p $(MESH_PIN_DIR)
	$(MESH_PIN_TABLE) $(foreach handoff,$(MESH_PIN_HANDOFFS),$(handoff)=$(HANDOFF_DIR)/$(handoff)/tsd_top.lef) \
	  --output $(MESH_PIN_DIR)/mesh_pins.rst
	diff -u $(HANDOFF_ROOT)/doc/mesh_pins.rst $(MESH_PIN_DIR)/mesh_pins.rst

mesh-pin-table-bad-input:
	mkdir -p $(MESH_PIN_DIR)
	sed '/^  PIN req0_valid$$/,/^  END req0_valid$$/s/RECT  *[-0-9.]* \([-0-9.]*\) [-0-9.]* \([-0-9.]*\) ;/RECT  0 \1 0.2 \2 ;/' \
	  $(MESH_PIN_LEF) > $(MESH_PIN_DIR)/bad_input.lef
	grep -A6 '^  PIN req0_valid$$' $(MESH_PIN_DIR)/bad_input.lef | grep 'RECT  0 '
	$(MESH_PIN_TABLE) tsd_top=$(MESH_PIN_DIR)/bad_input.lef > /dev/null


# HAND-OFF CONSTRAINTS
# A stand-alone SDC of each level, mode and corner, written from the routed
# database with that corner loaded, and its read-back: each level, mode and
# corner timed once with the project's SDC as sign-off reads it and once with
# the hand-off SDC alone, port by port. The sessions run one after the other.
# HANDOFF_SDC_LEVELS chooses the levels, and TOP_FINAL_VARIANT the top.
HANDOFF_SDC_THREADS ?= 4
HANDOFF_SDC_CHECK_DIR ?= $(HANDOFF_ROOT)/build/handoff-sdc$(TOP_OUTLINE_SUFFIX)
HANDOFF_SDC_LEVELS ?= tsd_top tsd_slice
HANDOFF_SDC_MODES = func shift
HANDOFF_SDC_CORNERS = slow fast
# The 1 GHz grade's slice (SLICE_VARIANT=ghz) has a hand-off folder of its own.
SLICE_HANDOFF_DIR = $(HANDOFF_DIR)/tsd_slice$(if $(filter ghz%,$(SLICE_VARIANT)),_ghz)
handoff_level_dir = $(if $(filter tsd_top,$(1)),$(TOP_HANDOFF_DIR),$(SLICE_HANDOFF_DIR))
HANDOFF_SDC_FILES = $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_level_dir,$(level))/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_SDC_SESSION = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HANDOFF_SLICE_VIEWS=$(TOP_VIEWS_DIR)
handoff_results = $(if $(filter tsd_top,$(1)),$(TOP_FINAL_RESULTS),$(SLICE_RESULTS))

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-case check-handoff-sdc-damaged

handoff-sdc: $(HANDOFF_SDC_FILES)

# $(call handoff_sdc,LEVEL,MODE_CORNER,OUTPUT)
define handoff_sdc
	mkdir -p $(dir $(3)) $(HANDOFF_SDC_CHECK_DIR)
	$(HANDOFF_SDC_SESSION) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(word 1,$(subst _, ,$(2))) \
	  HANDOFF_CORNERS=$(word 2,$(subst _, ,$(2))) \
	  HANDOFF_RESULTS=$(call handoff_results,$(1)) HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(1).sdc HANDOFF_OUT=$(3) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_SDC_THREADS) $(HANDOFF_ROOT)/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_SDC_CHECK_DIR)/write_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF_SDC_CHECK_DIR)/write_$(1)_$(2).log; rm -f $(3); exit 1; }
	python3 $(HANDOFF_ROOT)/scripts/compare_port_slack.py lint $(3) || { rm -f $(3); exit 1; }
endef

HANDOFF_SDC_SCRIPTS = $(HANDOFF_ROOT)/scripts/handoff_sdc.tcl $(HANDOFF_ROOT)/scripts/routed_timing.tcl

$(TOP_HANDOFF_DIR)/tsd_top_%.sdc: $(HANDOFF_ROOT)/constraints/tsd_top.sdc $(TOP_FINAL_RESULTS)/6_final.odb \
  $(TOP_FINAL_RESULTS)/6_final.spef $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,tsd_top,$*,$@)

$(SLICE_HANDOFF_DIR)/tsd_slice_%.sdc: $(HANDOFF_ROOT)/constraints/tsd_slice.sdc $(SLICE_RESULTS)/6_final.odb \
  $(SLICE_RESULTS)/6_final.spef $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,tsd_slice,$*,$@)

# One case: a level, mode and corner, timed with each SDC in a session of
# its own, and the two tables compared.
HANDOFF_CASE_LEVEL ?= tsd_slice
HANDOFF_CASE_MODE ?= func
HANDOFF_CASE_CORNER ?= slow
HANDOFF_CASE_SDC ?= $(call handoff_level_dir,$(HANDOFF_CASE_LEVEL))/$(HANDOFF_CASE_LEVEL)_$(HANDOFF_CASE_MODE)_$(HANDOFF_CASE_CORNER).sdc
HANDOFF_CASE_DIR ?= $(HANDOFF_SDC_CHECK_DIR)
HANDOFF_CASE = $(HANDOFF_CASE_DIR)/$(HANDOFF_CASE_LEVEL)_$(HANDOFF_CASE_MODE)_$(HANDOFF_CASE_CORNER)

# $(call handoff_slack,KIND,SDC)
define handoff_slack
	$(HANDOFF_SDC_SESSION) HANDOFF_LEVEL=$(HANDOFF_CASE_LEVEL) HANDOFF_MODE=$(HANDOFF_CASE_MODE) \
	  HANDOFF_CORNERS=$(HANDOFF_CASE_CORNER) HANDOFF_RESULTS=$(call handoff_results,$(HANDOFF_CASE_LEVEL)) \
	  HANDOFF_CHECK_KIND=$(1) HANDOFF_CHECK_SDC=$(2) HANDOFF_CHECK_TABLE=$(HANDOFF_CASE)_$(1).tsv \
	  $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_SDC_THREADS) $(HANDOFF_ROOT)/scripts/check_handoff_sdc.tcl \
	  > $(HANDOFF_CASE)_$(1).log 2>&1 || { tail -5 $(HANDOFF_CASE)_$(1).log; exit 1; }
	grep -h '^check_handoff_sdc' $(HANDOFF_CASE)_$(1).log
endef

check-handoff-sdc-case:
	mkdir -p $(HANDOFF_CASE_DIR)
	rm -f $(HANDOFF_CASE)_project.tsv $(HANDOFF_CASE)_handoff.tsv
	python3 $(HANDOFF_ROOT)/scripts/compare_port_slack.py lint $(HANDOFF_CASE_SDC)
	$(call handoff_slack,project,$(HANDOFF_ROOT)/constraints/$(HANDOFF_CASE_LEVEL).sdc)
	$(call handoff_slack,handoff,$(HANDOFF_CASE_SDC))
	python3 $(HANDOFF_ROOT)/scripts/compare_port_slack.py compare \
	  --label "$(HANDOFF_CASE_LEVEL) $(HANDOFF_CASE_MODE) $(HANDOFF_CASE_CORNER)" \
	  $(HANDOFF_CASE)_project.tsv $(HANDOFF_CASE)_handoff.tsv

# Every case runs, and the target fails after the last if any failed.
check-handoff-sdc: $(HANDOFF_SDC_FILES)
	mkdir -p $(HANDOFF_SDC_CHECK_DIR)
	status=0; for level in $(HANDOFF_SDC_LEVELS); do for mode in $(HANDOFF_SDC_MODES); do \
	  for corner in $(HANDOFF_SDC_CORNERS); do \
	    $(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/Makefile check-handoff-sdc-case HANDOFF_CASE_LEVEL=$$level \
	      HANDOFF_CASE_MODE=$$mode HANDOFF_CASE_CORNER=$$corner > $(HANDOFF_SDC_CHECK_DIR)/$${level}_$${mode}_$$corner.out 2>&1 \
	      || status=1; \
	    grep -h '^check_handoff_sdc\|^compare_port_slack' $(HANDOFF_SDC_CHECK_DIR)/$${level}_$${mode}_$$corner.out; \
	  done; done; done; exit $$status

# The read-back must fail on a hand-off SDC whose first 800 ps budget of the
# slice is 805 ps. This target is expected to fail.
HANDOFF_SDC_DAMAGE ?= 0,/-max 800 /s//-max 805 /

check-handoff-sdc-damaged: $(HANDOFF_DIR)/tsd_slice/tsd_slice_func_slow.sdc
	mkdir -p $(HANDOFF_SDC_CHECK_DIR)/damaged
	sed '$(HANDOFF_SDC_DAMAGE)' $< > $(HANDOFF_SDC_CHECK_DIR)/damaged/tsd_slice_func_slow.sdc
	! cmp -s $< $(HANDOFF_SDC_CHECK_DIR)/damaged/tsd_slice_func_slow.sdc
	$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/Makefile check-handoff-sdc-case HANDOFF_CASE_LEVEL=tsd_slice \
	  HANDOFF_CASE_MODE=func HANDOFF_CASE_CORNER=slow HANDOFF_CASE_SDC=$(HANDOFF_SDC_CHECK_DIR)/damaged/tsd_slice_func_slow.sdc \
	  HANDOFF_CASE_DIR=$(HANDOFF_SDC_CHECK_DIR)/damaged

# HAND-OFF OF EACH LEVEL
# handoff-top writes and checks the top that TOP_FINAL_VARIANT names: compact the compact top in
# build/handoff/tsd_top_compact, ghz the 1 GHz grade's in build/handoff/tsd_top_ghz, eco1 release 1.1 in
# build/handoff/tsd_top. handoff-slice with SLICE_VARIANT=ghz writes the grade's slice in
# build/handoff/tsd_slice_ghz.
.PHONY: handoff-slice handoff-top

handoff-slice: slice-views
	mkdir -p $(SLICE_HANDOFF_DIR)
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_HANDOFF_DIR)/tsd_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_HANDOFF_DIR)/tsd_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_HANDOFF_DIR)/tsd_slice.spef
	cp $(SLICE_RESULTS)/scan_chains.txt $(SLICE_HANDOFF_DIR)/scan_chains.txt
	cp $(SLICE_VIEWS_DIR)/tsd_slice.lef $(SLICE_VIEWS_DIR)/tsd_slice_*.lib $(SLICE_HANDOFF_DIR)/
	$(MAKE) -f $(HANDOFF_ROOT)/Makefile handoff-sdc check-handoff-sdc HANDOFF_SDC_LEVELS=tsd_slice

handoff-top: top-views
	mkdir -p $(TOP_HANDOFF_DIR)
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_HANDOFF_DIR)/tsd_top.gds
	cp $(TOP_FINAL_RESULTS)/6_final.v $(TOP_HANDOFF_DIR)/tsd_top.v
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(TOP_HANDOFF_DIR)/tsd_top.spef
	cp $(TOP_FINAL_RESULTS)/scan_chains.txt $(TOP_HANDOFF_DIR)/scan_chains.txt
	$(MAKE) -f $(HANDOFF_ROOT)/Makefile handoff-sdc check-handoff-sdc HANDOFF_SDC_LEVELS=tsd_top
	$(MAKE) -f $(HANDOFF_ROOT)/Makefile check-top-model
	$(MAKE) -f $(HANDOFF_ROOT)/Makefile check-top-model-driven
