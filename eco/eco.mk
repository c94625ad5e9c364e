ECO_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ECO_ROOT := $(abspath $(ECO_DIR)/..)

# ECO 1: INPUT BUFFERS AT THE MESH PINS OF TSD_TOP
# These targets run at commit beaf435. Later commits change the slice's netlist and the constraints, so
# the rebuilt DEFs no longer equal the releases'. make signoff and CI do not run them.
# The start is the routed release 1.0 database, which the base layout rebuilds unchanged (eco-start
# compares its DEF with release 1.0's). The ECO stage copies it into the eco1 variant, adds the buffers
# and routes the changed nets (eco1.tcl), and the flow's final report and GDS steps write 6_final.*
# there, the partitions' GDS merged in. The settings are the plan's (section ECO 1).
ECO_START_RESULTS = $(TOP_WORK)/results/asap7/tsd_top/base
ECO_RESULTS = $(TOP_WORK)/results/asap7/tsd_top/eco1
ECO_REPORTS = $(TOP_WORK)/reports/asap7/tsd_top/eco1
ECO_THREADS ?= $(TOP_THREADS)
ECO_SETTINGS = ECO_BUFFER=BUFx4_ASAP7_75t_L ECO_MIN_PORT_WIRE_UM=70 ECO_SLOT_REACH_UM=10 \
  ECO_REPORT_DIR=$(ECO_REPORTS)
ECO_FLOW = $(call top_flow,eco1) NUM_CORES=$(ECO_THREADS)
ECO_RELEASE_DEF_SHA256 = $(ECO_DIR)/release-1.0-def.sha256
ECO1_RELEASE_DEF_SHA256 = $(ECO_DIR)/release-1.1-def.sha256

.PHONY: eco1 eco-start eco-start-damaged eco-force eco1-release

eco1: $(ECO_RESULTS)/6_final.gds

# The routed DEF of the rebuilt start must equal release 1.0's byte for byte.
eco-start: $(ECO_START_RESULTS)/6_final.def
	cd $(ECO_START_RESULTS) && sha256sum --check $(ECO_RELEASE_DEF_SHA256)

# The same comparison on a copy of the start's DEF whose first placed cell has another x. This target is
# expected to fail.
eco-start-damaged: $(ECO_START_RESULTS)/6_final.def
	mkdir -p $(TOP_WORK)/eco-start-damaged
	sed '0,/ + PLACED ( \([0-9]*\) /s// + PLACED ( \1054 /' $< > $(TOP_WORK)/eco-start-damaged/6_final.def
	! cmp -s $< $(TOP_WORK)/eco-start-damaged/6_final.def
	cd $(TOP_WORK)/eco-start-damaged && sha256sum --check $(ECO_RELEASE_DEF_SHA256)

# The ECO's routed DEF must equal release 1.1's byte for byte.
eco1-release: $(ECO_RESULTS)/6_final.def
	cd $(ECO_RESULTS) && sha256sum --check $(ECO1_RELEASE_DEF_SHA256)

$(ECO_START_RESULTS)/6_final.def $(ECO_START_RESULTS)/6_final.odb: | $(TOP_NETLIST)
	$(MAKE) -f $(ECO_ROOT)/Makefile top-final

# The stage follows the content of its inputs, kept as hashes in a file that is rewritten only when
# they change.
$(ECO_RESULTS)/inputs: eco-force | $(ECO_START_RESULTS)/6_final.odb
	mkdir -p $(@D)
	(sha256sum $(ECO_START_RESULTS)/6_final.odb $(ECO_START_RESULTS)/6_final.sdc $(ECO_START_RESULTS)/scan_chains.txt \
	  $(ECO_DIR)/eco1.tcl $(ECO_DIR)/eco.mk $(TOP_DIR)/config.mk $(TOP_DIR)/final_report.tcl \
	  $(TOP_SLICE_GDS_FILE); echo "$(ECO_SETTINGS)") > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-force:

TOP_SLICE_GDS_FILE = $(TOP_SLICE_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/inputs
	rm -f $(ECO_RESULTS)/6_*
	cp $(ECO_START_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(ECO_START_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(ECO_START_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	mkdir -p $(ECO_REPORTS)
	$(ECO_SETTINGS) $(ECO_FLOW) run RUN_SCRIPT=$(ECO_DIR)/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 > /dev/null
	test -f $@
	grep '^eco1:' $(TOP_WORK)/logs/asap7/tsd_top/eco1/6_0_eco1.log

$(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v \
  $(ECO_RESULTS)/6_final.spef &: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds > $(ECO_REPORTS)/6_final.out 2>&1 || { tail -20 $(ECO_REPORTS)/6_final.out; exit 1; }
	test -f $(ECO_RESULTS)/6_final.def -a -f $(ECO_RESULTS)/6_final.gds
