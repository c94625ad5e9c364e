HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# TOP MODEL AGAINST THE ROUTED TOP
# The mesh ports are timed twice a corner under the func constraints, on the routed top and on its
# hand-off model alone in a wrapper, and the port slacks are compared by group. The tolerance is the
# top's smallest hold margin in sign-off (FF), the largest model error that cannot turn a met hold
# check at the top into a missed one. check-top-model compares the arcs as the model was written,
# from the SDC without its driving cell. check-top-model-driven keeps the BUFx4 driver on both sides
# and fails at SS, because the model gives the driver the whole port net as a lumped pin load
# (run record top-11-model).
TOP_MODEL_DIR ?= $(HANDOFF_ROOT)/build/top-model
TOP_MODEL_VIEWS ?= $(HANDOFF_DIR)/tsd_top
TOP_MODEL_CORNERS ?= slow fast
TOP_MODEL_TOLERANCE ?= 7.2
TOP_MODEL_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_FINAL=$(TOP_RESULTS) TOP_SLICE_VIEWS=$(TOP_VIEWS_DIR) \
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

.PHONY: check-top-model check-top-model-driven check-top-model-bad

TOP_MODEL_UNDRIVEN_SDC = $(TOP_MODEL_DIR)/tsd_top_undriven.sdc

$(TOP_MODEL_UNDRIVEN_SDC): $(TOP_SDC)
	mkdir -p $(@D)
	test "$$(grep -c '^set_driving_cell ' $<)" = 1
	grep -v '^set_driving_cell ' $< > $@

check-top-model: $(TOP_MODEL_UNDRIVEN_SDC)
	$(call top_model_compare,$(TOP_MODEL_DIR),$(TOP_MODEL_VIEWS),$(TOP_MODEL_CORNERS),$(TOP_MODEL_UNDRIVEN_SDC))

check-top-model-driven:
	$(call top_model_compare,$(TOP_MODEL_DIR)/driven,$(TOP_MODEL_VIEWS),$(TOP_MODEL_CORNERS),$(TOP_SDC))

# A copy of the fast model with the setup arc of mesh_ready 20 ps later. This target is expected to
# fail, with the ready group over the tolerance.
TOP_MODEL_BAD_DIR ?= $(TOP_MODEL_DIR)/bad

check-top-model-bad: $(TOP_MODEL_UNDRIVEN_SDC)
	mkdir -p $(TOP_MODEL_BAD_DIR)/views
	python3 $(HANDOFF_ROOT)/scripts/top_model.py shift --lib $(TOP_MODEL_VIEWS)/tsd_top_fast.lib --pin mesh_ready \
	  --timing-type setup_rising --by 20 --out $(TOP_MODEL_BAD_DIR)/views/tsd_top_fast.lib
	$(call top_model_compare,$(TOP_MODEL_BAD_DIR),$(TOP_MODEL_BAD_DIR)/views,fast,$(TOP_MODEL_UNDRIVEN_SDC))

# MESH PIN TABLE
# The table of the integration notes is rebuilt from the top's hand-off LEF and must equal the committed
# one. The bad-input target is expected to fail: it moves req0_valid from the notch to the die's left edge.
MESH_PIN_LEF ?= $(HANDOFF_DIR)/tsd_top/tsd_top.lef
MESH_PIN_DIR ?= $(HANDOFF_ROOT)/build/mesh_pins
MESH_PIN_TABLE = python3 $(HANDOFF_ROOT)/scripts/mesh_pin_table.py

.PHONY: mesh-pin-table mesh-pin-table-bad-input

mesh-pin-table:
	mkdir -p $(MESH_PIN_DIR)
	$(MESH_PIN_TABLE) $(MESH_PIN_LEF) --output $(MESH_PIN_DIR)/mesh_pins.rst
	diff -u $(HANDOFF_ROOT)/doc/mesh_pins.rst $(MESH_PIN_DIR)/mesh_pins.rst

mesh-pin-table-bad-input:
	mkdir -p $(MESH_PIN_DIR)
	sed '/^  PIN req0_valid$$/,/^  END req0_valid$$/s/RECT  *[-0-9.]* \([-0-9.]*\) [-0-9.]* \([-0-9.]*\) ;/RECT  0 \1 0.2 \2 ;/' \
	  $(MESH_PIN_LEF) > $(MESH_PIN_DIR)/bad_input.lef
	grep -A6 '^  PIN req0_valid$$' $(MESH_PIN_DIR)/bad_input.lef | grep 'RECT  0 '
	$(MESH_PIN_TABLE) $(MESH_PIN_DIR)/bad_input.lef > /dev/null
