# Rodna-TSD: translation sharer directory, tsd_top with eight tsd_slice partitions

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
HANDOFF_DIR = $(BUILD)/handoff

include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/grades.mk
# The grade of this call, from the variants that it names (flow/grades.mk), and its settings for every
# command that reads an SDC.
GRADE = $(call grade_of,$(SLICE_VARIANT) $(TOP_VARIANT) $(TOP_FINAL_VARIANT))
$(foreach setting,$(GRADE_SETTINGS),$(eval export $(setting) = $$(GRADE.$$(GRADE).$(setting))))

include $(ROOT)/tools/equivalence.mk
include $(ROOT)/tools/simulation.mk
include $(ROOT)/flow/slice/slice.mk
include $(ROOT)/flow/top/top.mk
include $(ROOT)/flow/handoff.mk
include $(ROOT)/eco/eco.mk
include $(ROOT)/flow/releases.mk
include $(ROOT)/flow/retime.mk
-include $(ROOT)/model/model.mk

.PHONY: help ci ci-function ci-slice-flow ci-equivalence ci-early ci-early-compact ci-floorplan ci-floorplan-top \
  ci-floorplan-compact-damaged ci-early-ghz ci-floorplan-ghz signoff views

help:
	@echo "make ci        the checks that run on every landing (see README)"
	@echo "make model     the Murphi protocol models"
	@echo "make signoff   both levels from a clean checkout to GDS, then sign-off"
	@echo "make views     the hand-off views of the slice and of both tops in build/handoff"
	@echo "make check-top-model  the top's timing model against the routed top, mesh ports"

# CI
# Each step is one check; scripts/ci.sh runs them and counts the results.
ci:
	bash $(ROOT)/scripts/ci.sh

ci-function:
	$(SIGNOFF) run signoff/tsd_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-top-function
	$(SIGNOFF) run signoff/tsd_slice.toml --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-slice-design

ci-slice-flow: slice-ci

ci-equivalence: slice-ci
	$(call prove_equal,tsd_slice,$(ROOT)/rtl/slice.f,$(SLICE_RESULTS)/3_3_place_gp.odb,$(realpath $(BUILD))/$(EQUIV_FOLDER),core_clk)

EQUIV_FOLDER ?= equivalence/tsd_slice

ci-early: slice-ci top-ci-early $(SLICE_VIEWS_DIR)/tsd_slice_typ.lib
	$(MAKE) -f $(ROOT)/Makefile $(SLICE_RESULTS)/3_3_place_gp.def
	$(SIGNOFF) run signoff/tsd_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-slice-early
	$(SIGNOFF) run signoff/tsd_top.toml --early $(TOP_EARLY_INPUT) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-top-early

ci-floorplan: slice-ci
	$(MAKE) -f $(ROOT)/Makefile $(SLICE_RESULTS)/3_3_place_gp.def
	python3 $(ROOT)/scripts/check_floorplan.py --layout $(SLICE_RESULTS)/3_3_place_gp.def \
	  --config $(ROOT)/flow/slice/config.mk --chains $(SLICE_RESULTS)/scan_chains.txt

# The compact top, placed as the variant compact, beside release 1.1's outline of the base variant.
TOP_COMPACT_RESULTS = $(TOP_WORK)/results/asap7/tsd_top/compact

$(TOP_COMPACT_RESULTS)/3_place.def: top-compact-place

.PHONY: top-compact-place
top-compact-place:
	$(MAKE) -f $(ROOT)/Makefile top-ci-early TOP_VARIANT=compact

ci-early-compact: $(TOP_COMPACT_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/tsd_top_compact.toml --early $< -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-top-compact-early

# Each outline is checked with its own bounds, and the compact's pins against release 1.1's.
FLOORPLAN_TOP = python3 $(ROOT)/scripts/check_floorplan.py --level top --config $(ROOT)/flow/top/config.mk \
  --slice-lef $(TOP_SLICE_LEF) --slice-chains $(TOP_SLICE_RESULTS)/scan_chains.txt

ci-floorplan-top: top-ci-early $(TOP_COMPACT_RESULTS)/3_place.def
	status=0; \
	$(FLOORPLAN_TOP) --set FLOW_VARIANT=$(TOP_VARIANT) --layout $(TOP_EARLY_INPUT) --chains $(TOP_RESULTS)/scan_chains.txt \
	  || status=1; \
	$(FLOORPLAN_TOP) --set FLOW_VARIANT=compact --set TOP_COMPACT_SPINE=$(TOP_COMPACT_SPINE) \
	  --layout $(TOP_COMPACT_RESULTS)/3_place.def --chains $(TOP_COMPACT_RESULTS)/scan_chains.txt \
	  --reference $(TOP_EARLY_INPUT) || status=1; \
	exit $$status

# The compact's check on a copy of its placement with mc0_valid one M7 track (0.064 um) further from the
# notch's inner corner, still on its edge, layer and track. This target is expected to fail.
ci-floorplan-compact-damaged: $(TOP_COMPACT_RESULTS)/3_place.def
	mkdir -p $(BUILD)/ci
	awk '/^    - mc0_valid \+ NET mc0_valid /{pin = 1} pin && /\+ FIXED \( /{$$4 += 64; pin = 0} {print}' $< \
	  > $(BUILD)/ci/bad_compact_pins.def
	! cmp -s $< $(BUILD)/ci/bad_compact_pins.def
	$(FLOORPLAN_TOP) --set FLOW_VARIANT=compact --set TOP_COMPACT_SPINE=$(TOP_COMPACT_SPINE) \
	  --layout $(BUILD)/ci/bad_compact_pins.def --chains $(TOP_COMPACT_RESULTS)/scan_chains.txt --reference $(TOP_EARLY_INPUT)

# The 1 GHz grade's slice and top, the top placed as the variant ghz on the compact outline. Each call
# names both variants, so that it takes the grade's settings and the grade's slice views.
GHZ_VARIANTS = SLICE_VARIANT=ghz TOP_VARIANT=ghz
SLICE_GHZ_RESULTS = $(SLICE_WORK)/results/asap7/tsd_slice/ghz
TOP_GHZ_RESULTS = $(TOP_WORK)/results/asap7/tsd_top/ghz

.PHONY: slice-ghz-place top-ghz-place
slice-ghz-place:
	$(MAKE) -f $(ROOT)/Makefile slice-ci $(SLICE_GHZ_RESULTS)/3_3_place_gp.def $(GHZ_VARIANTS)

top-ghz-place:
	$(MAKE) -f $(ROOT)/Makefile top-ci-early $(GHZ_VARIANTS)

# The sign-off runs get the grade's SDC settings in their environment, because this call itself has
# release 1.2's.
ci-early-ghz: slice-ghz-place top-ghz-place
	$(call grade_env,ghz) $(SIGNOFF) run signoff/tsd_slice_ghz.toml --early $(SLICE_GHZ_RESULTS)/3_3_place_gp.def \
	  -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-slice-ghz-early
	$(call grade_env,ghz) $(SIGNOFF) run signoff/tsd_top_ghz.toml --early $(TOP_GHZ_RESULTS)/3_place.def \
	  -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/ci-top-ghz-early

# The grade's top has the compact outline, with its pins against release 1.1's placed top.
ci-floorplan-ghz: slice-ghz-place top-ghz-place top-ci-early
	status=0; \
	python3 $(ROOT)/scripts/check_floorplan.py --layout $(SLICE_GHZ_RESULTS)/3_3_place_gp.def \
	  --config $(ROOT)/flow/slice/config.mk --set FLOW_VARIANT=ghz --chains $(SLICE_GHZ_RESULTS)/scan_chains.txt \
	  || status=1; \
	python3 $(ROOT)/scripts/check_floorplan.py --level top --config $(ROOT)/flow/top/config.mk \
	  --slice-lef $(BUILD)/views-ghz/tsd_slice.lef --slice-chains $(SLICE_GHZ_RESULTS)/scan_chains.txt \
	  --set FLOW_VARIANT=ghz --set TOP_COMPACT_SPINE=$(TOP_COMPACT_SPINE) \
	  --layout $(TOP_GHZ_RESULTS)/3_place.def --chains $(TOP_GHZ_RESULTS)/scan_chains.txt \
	  --reference $(TOP_EARLY_INPUT) || status=1; \
	exit $$status

# SLICE VIEWS
# The top is synthesized and timed against these. A clean checkout writes
# them from the stage that SLICE_VIEWS_STAGE names (the routed slice unless
# told otherwise; CI takes the placement).
# A top of the 1 GHz grade takes its grade's slice.
$(TOP_SLICE_LEF) $(TOP_SLICE_SLOW_LIB) $(TOP_SLICE_FAST_LIB) $(TOP_VIEWS_DIR)/tsd_slice_typ.lib &:
	$(MAKE) -f $(ROOT)/Makefile slice-views $(if $(filter ghz,$(GRADE)),SLICE_VARIANT=ghz)

# SIGN-OFF
# Both levels to GDS, the sign-off command on each, flat timing, the targets
# script, the shift simulations and the four-state start. THREADS sets the
# cores of each step, RECORD=--record writes the figures to runs/signoff.csv,
# and RELEASE=--release applies the release bars, under which an open item fails.
signoff:
	bash $(ROOT)/scripts/signoff.sh

# HAND-OFF VIEWS
# GDS, abstract, a timing model a corner, netlist, parasitics, chain order
# and stand-alone constraints of the slice and the compact top, and of the
# 1 GHz grade's slice and top, each from its routed database.
# Each view's own check runs on every level, and once on a damaged copy of
# the compact top's or the slice's, where it must fail. The flat timing of
# each top comes from make signoff.

# $(call must_fail,TARGET,WORDS): TARGET fails, and its log holds WORDS.
must_fail = if $(MAKE) -f $(ROOT)/Makefile $(1) > $(BUILD)/handoff-$(1).log 2>&1; then \
  echo "views: $(1) passed on a damaged input"; exit 1; fi; \
  grep -q '$(2)' $(BUILD)/handoff-$(1).log || { tail -5 $(BUILD)/handoff-$(1).log; exit 1; }; \
  echo "views: $(1) failed on its damaged input, as it must"

HANDOFF_FOLDERS = tsd_slice tsd_top_compact flat_timing_compact tsd_slice_ghz tsd_top_ghz flat_timing_ghz

views:
	$(MAKE) -f $(ROOT)/Makefile handoff-slice
	$(MAKE) -f $(ROOT)/Makefile handoff-top TOP_FINAL_VARIANT=compact
	$(MAKE) -f $(ROOT)/Makefile handoff-slice SLICE_VARIANT=ghz
	$(MAKE) -f $(ROOT)/Makefile handoff-top TOP_FINAL_VARIANT=ghz
	@$(call must_fail,check-handoff-sdc-damaged,differ by more than 1 ps)
	@$(call must_fail,check-top-model-bad,FAIL over tolerance)
	@$(call must_fail,check-top-model-driven-bad,FAIL over tolerance)
	$(MAKE) -f $(ROOT)/Makefile mesh-pin-table
	@$(call must_fail,mesh-pin-table-bad-input,does not end on an inner edge of the notch)
	cd $(HANDOFF_DIR) && for folder in $(HANDOFF_FOLDERS); do \
	  test -n "$$(ls -A $$folder 2>/dev/null)" || { echo "views: $(HANDOFF_DIR)/$$folder is missing or empty"; exit 1; }; \
	done
	cd $(HANDOFF_DIR) && find $(HANDOFF_FOLDERS) -type f | sort | xargs sha256sum > MANIFEST
	cd $(HANDOFF_DIR) && ls -l tsd_slice tsd_top_compact tsd_slice_ghz tsd_top_ghz
