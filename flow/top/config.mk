TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_HOOKS := $(TOP_ROOT)/flow/top

export DESIGN_NAME = tsd_top
export DESIGN_NICKNAME = tsd_top
export PLATFORM = asap7
export NUM_CORES = 4

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export TOP_SLICE_LEF ?= $(TOP_ROOT)/build/views/tsd_slice.lef
export TOP_SLICE_SLOW_LIB ?= $(TOP_ROOT)/build/views/tsd_slice_slow.lib
export TOP_SLICE_FAST_LIB ?= $(TOP_ROOT)/build/views/tsd_slice_fast.lib
export TOP_SLICE_GDS ?= $(TOP_ROOT)/build/flow-slice/results/asap7/tsd_slice/base/6_final.gds
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_SLICE_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_FAST_LIB)
# The typical view of the top is written for chip integration.
export TOP_SLICE_TYP_LIB ?= $(TOP_ROOT)/build/views/tsd_slice_typ.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TOP_SLICE_TYP_LIB)

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_ROOT)/constraints/tsd_top.sdc

# The flow drops SDC_FILE after synthesis, so the clock tree's hook reads the
# SDC again under this name.
export TOP_SDC = $(TOP_ROOT)/constraints/tsd_top.sdc

# FLOORPLAN
# An L of 513.216 by 452.52 um. The notch at the lower right, 191.808 by 30.24 um, belongs to the mesh stop.
# The core keeps 1.08 um (four rows) from every edge of the die.
export DIE_AREA = 0 0 0 452.52 513.216 452.52 513.216 30.24 321.408 30.24 321.408 0
export CORE_AREA = 1.08 1.08 1.08 451.44 512.136 451.44 512.136 31.32 320.328 31.32 320.328 1.08
export FOOTPRINT_TCL = $(TOP_HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_HOOKS)/partitions.tcl
# Rows stop 1.08 um from a partition's spine edge, which leaves its pins free to reach, and 2.7 um above
# and below it, which clears the 5.184 um channels between bands of rows altogether.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.7
# Global placement keeps cells 2.16 um off the partitions, room for the wires that leave their pins to
# turn. Legalization can still place a cell at the rows' end, 1.08 um from the spine edge.
export MACRO_PLACE_HALO = 2.16 2.16
export PDN_TCL = $(TOP_HOOKS)/pdn.tcl

# SCAN
# Flops become scan flops once the floorplan stands, and are stitched by
# location after global placement: a segment ahead of each slice on chains
# 0 to 63, chains 64 to 71 on the core clock, chain 72 on the fabric clock.
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/scripts/top_scan_stitch.tcl
export TOP_SCAN_CORE_CHAINS = 64 65 66 67 68 69 70 71
export TOP_SCAN_FABRIC_CHAINS = 72
export TOP_SLICE_SCAN_CHAINS ?= $(TOP_ROOT)/build/flow-slice/results/asap7/tsd_slice/base/scan_chains.txt
export SCAN_CHAIN_MAX = 1000

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# The trunk, its taps and the partitions' branches are built by hand. The
# tree builder makes only the hub's tree and the fabric clock's, and timing
# is repaired in POST_CTS_TCL once the partitions are balanced and the SDC
# has been read against the built tree.
export PRE_CTS_TCL = $(TOP_HOOKS)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_HOOKS)/post_cts.tcl
export TOP_SCAN_REORDER_TCL = $(TOP_ROOT)/scripts/top_scan_reorder.tcl
export TOP_SLICE_TREE_DIR = $(TOP_ROOT)/build/flow-top/targets
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_CTS_MAX_SKEW = 40

# REPAIR
export SETUP_SLACK_MARGIN = 20
# Port paths are timed against the registers' mean arrival, which moves by
# some ps between the top alone and the flat design, so hold keeps 15 ps.
export HOLD_SLACK_MARGIN = 15

# ROUTING
# ASAP7 has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1

# FINAL
# The partition's GDS holds its SRAMs as empty cells, which the kit draws no
# layout for.
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_HOOKS)/final_report.tcl
