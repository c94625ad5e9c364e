# SIMULATION
SIM_EXE ?= poppy
SIM_ROOT := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/..)

.PHONY: fourstate

# Four-state start of the whole design: every register and SRAM word starts
# unknown, both resets are applied at their minimum length, and no control
# output may be unknown afterwards.
fourstate:
	mkdir -p $(SIM_ROOT)/build/fourstate
	cd $(SIM_ROOT) && { echo tests/models/ICGx1_ASAP7_75t_L.v; echo rtl/model/fakeram_256x64.v; \
	  grep -hv '^ *#' rtl/slice.f rtl/top.f; echo tb/tsd_fourstate_tb.sv; } > build/fourstate/files.f
	cd $(SIM_ROOT) && $(SIM_EXE) sim -f build/fourstate/files.f --top tsd_fourstate_tb > build/fourstate/fourstate.log 2>&1; \
	  status=$$?; grep '^FOURSTATE' build/fourstate/fourstate.log; \
	  test $$status = 0 && grep -q '^FOURSTATE PASS' build/fourstate/fourstate.log

.PHONY: epoch-bench

# The epoch across core-domain resets, with a fabric reset inside some of
# them, from a four-state start; the sign-off command runs the same bench in
# Verilator as an extra bench of the top.
epoch-bench:
	mkdir -p $(SIM_ROOT)/build/epoch
	cd $(SIM_ROOT) && { echo tests/models/ICGx1_ASAP7_75t_L.v; echo rtl/model/fakeram_256x64.v; \
	  grep -hv '^ *#' rtl/slice.f rtl/top.f; echo tests/tsd_epoch_tb.sv; } > build/epoch/files.f
	cd $(SIM_ROOT) && $(SIM_EXE) sim -f build/epoch/files.f --top tsd_epoch_tb > build/epoch/epoch.log 2>&1; \
	  status=$$?; grep '^NOTE\|^ERROR\|^BENCH' build/epoch/epoch.log; \
	  test $$status = 0 && test "$$(grep '^BENCH' build/epoch/epoch.log)" = "BENCH PASS"

.PHONY: scan-shift-slice

# Shift through every chain of the slice's final netlist, with cell models
# written from the slow Liberty files.
SCAN_CELL_LIBS = $(foreach vt,LVT SLVT,$(wildcard \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz))

$(SIM_ROOT)/build/scan/cells.v: $(SCAN_CELL_LIBS)
	mkdir -p $(dir $@)
	$(SYNTH_EXE) models $(foreach lib,$^,--lib $(lib)) -o $@ > $(dir $@)/models.log 2>&1

# Each grade's slice (SLICE_VARIANT) keeps its own log.
SCAN_SLICE_NAME = slice$(if $(filter ghz%,$(SLICE_VARIANT)),_ghz)

scan-shift-slice: $(SIM_ROOT)/build/scan/cells.v
	cd $(SIM_ROOT) && $(SIM_EXE) sim build/scan/cells.v tests/models/ICGx1_ASAP7_75t_L.v rtl/model/fakeram_256x64.v \
	  $(SLICE_RESULTS)/6_final.v tb/tsd_scan_shift_tb.sv --top tsd_scan_shift_tb \
	  $$(awk '{count[$$1]++} END {for (chain in count) printf "+length_%d=%d ", chain, count[chain]}' $(SLICE_RESULTS)/scan_chains.txt) \
	  > build/scan/$(SCAN_SLICE_NAME).log 2>&1; \
	  status=$$?; grep '^SCAN' build/scan/$(SCAN_SLICE_NAME).log | tail -3; \
	  test $$status = 0 && grep -q '^SCAN PASS' build/scan/$(SCAN_SLICE_NAME).log

.PHONY: scan-shift-top

# Shift through all 73 chains of a top's netlist (ECO 1's unless told otherwise), with the final netlist
# of the slice of its grade in each partition. The lengths come from both chain listings.
# Each chain's parity comes from its trace through the netlists, since the
# repair can leave pairs of inverters on a scan path.
SCAN_TOP_THREADS ?= 2
# Each top (TOP_FINAL_VARIANT) keeps its own chain table and log, so both can run at once.
SCAN_TOP_NAME = top$(TOP_OUTLINE_SUFFIX)

scan-shift-top: $(SIM_ROOT)/build/scan/cells.v
	cd $(SIM_ROOT) && awk -v table=build/scan/$(SCAN_TOP_NAME)_chains.txt -f scripts/scan_chain_trace.awk \
	  $(TOP_SLICE_RESULTS)/scan_chains.txt $(TOP_FINAL_RESULTS)/scan_chains.txt $(TOP_SLICE_RESULTS)/6_final.v $(TOP_FINAL_RESULTS)/6_final.v \
	  > build/scan/$(SCAN_TOP_NAME)_chains.f
	cd $(SIM_ROOT) && $(SIM_EXE) sim --threads $(SCAN_TOP_THREADS) --build-threads $(SCAN_TOP_THREADS) -D SCAN_TOP build/scan/cells.v tests/models/ICGx1_ASAP7_75t_L.v \
	  rtl/model/fakeram_256x64.v $(TOP_SLICE_RESULTS)/6_final.v $(TOP_FINAL_RESULTS)/6_final.v tb/tsd_scan_shift_tb.sv \
	  --top tsd_scan_shift_tb -f build/scan/$(SCAN_TOP_NAME)_chains.f > build/scan/$(SCAN_TOP_NAME).log 2>&1; \
	  status=$$?; grep '^SCAN' build/scan/$(SCAN_TOP_NAME).log | tail -3; \
	  test $$status = 0 && grep -q '^SCAN PASS' build/scan/$(SCAN_TOP_NAME).log

