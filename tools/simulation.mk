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
