TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_HOOKS := $(TOP_ROOT)/flow/top

# GRADE
# A variant named ghz* is the 1 GHz grade, every other release 1.2's; the SDC reads the grade's settings
# (flow/grades.mk).
include $(TOP_ROOT)/flow/grades.mk
TOP_FLOW_GRADE := $(call grade_of,$(FLOW_VARIANT))
$(foreach setting,$(GRADE_SETTINGS),$(eval export $(setting) = $(GRADE.$(TOP_FLOW_GRADE).$(setting))))

export DESIGN_NAME = tsd_top
export DESIGN_NICKNAME = tsd_top
export PLATFORM = asap7
export NUM_CORES = 4

# WIRE ESTIMATE
# The 1 GHz grade estimates wires with per-layer values fitted against extraction (finding E1, run
# record ghz-02-rc); release 1.2's grade keeps the kit's.
ifeq ($(TOP_FLOW_GRADE),ghz)
override export SET_RC_TCL = $(TOP_ROOT)/flow/rc/ghz_top_rc.tcl
endif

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

# OUTLINES
# Two outlines share these scripts and differ only in the spine between the columns (plan, sections
# Floorplan and Spine). Release 1.0's and 1.1's outline (flow variants base and eco1) has a 129.6 um spine.
# The derivative compact (flow variants compact*) has the spine that TOP_COMPACT_SPINE gives, set in
# flow/top/top.mk. Everything else is derived from the spine width: here the outline, and in the scripts
# every position, by query of the database.
TOP_COMPACT := $(filter compact% ghz%,$(FLOW_VARIANT))
export TOP_OUTLINE = $(if $(TOP_COMPACT),compact,release)
export TOP_SPINE_WIDTH := $(if $(TOP_COMPACT),$(TOP_COMPACT_SPINE),129.6)

# FLOORPLAN
# An L, 452.52 um tall: a column of partitions 190.08 um wide, 1.728 um from each side of the die, the
# spine between them. The notch at the lower right, 191.808 by 30.24 um, belongs to the mesh stop; its
# inner corner stands at x = 1.728 + 190.08 + spine. At a spine of 129.6 um the die is 513.216 um wide.
# The core keeps 1.08 um (four rows) from every edge of the die.
TOP_NOTCH_X := $(shell awk 'BEGIN { printf "%.3f", 1.728 + 190.08 + $(TOP_SPINE_WIDTH) }')
TOP_DIE_X := $(shell awk 'BEGIN { printf "%.3f", 1.728 + 190.08 + $(TOP_SPINE_WIDTH) + 191.808 }')
TOP_CORE_NOTCH_X := $(shell awk 'BEGIN { printf "%.3f", 1.728 + 190.08 + $(TOP_SPINE_WIDTH) - 1.08 }')
TOP_CORE_X := $(shell awk 'BEGIN { printf "%.3f", 1.728 + 190.08 + $(TOP_SPINE_WIDTH) + 191.808 - 1.08 }')
export DIE_AREA = 0 0 0 452.52 $(TOP_DIE_X) 452.52 $(TOP_DIE_X) 30.24 $(TOP_NOTCH_X) 30.24 $(TOP_NOTCH_X) 0
export CORE_AREA = 1.08 1.08 1.08 451.44 $(TOP_CORE_X) 451.44 $(TOP_CORE_X) 31.32 $(TOP_CORE_NOTCH_X) 31.32 $(TOP_CORE_NOTCH_X) 1.08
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
# Where the M7 pairs count from (flow/top/pdn.tcl): release 1.1's database keeps the core's edge, the
# compact outline counts from the column centre lines.
export TOP_PDN_M7_ANCHOR = $(if $(TOP_COMPACT),columns,core)
# Width of the M8 and M9 straps: release 1.2's 1.6 um, and for the 1 GHz grade the width that its drop at
# 1 GHz power asks for (power document, 1 GHz grade).
export TOP_PDN_MESH_WIDTH ?= $(if $(filter ghz,$(TOP_FLOW_GRADE)),2.0,1.6)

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
# On the compact outline every mesh input with a load gets the budgets' driver cell at its pin before the
# first repair (flow/top/mesh_input_buffers.tcl). Release 1.1 has them from ECO 1 instead (eco/).
ifneq ($(TOP_COMPACT),)
export PRE_RESIZE_TCL = $(TOP_HOOKS)/mesh_input_buffers.tcl
export TOP_MESH_INPUT_BUFFER = BUFx4_ASAP7_75t_L
export TOP_MESH_LANE_WIDTH = $(TOP_COMPACT_LANE)
endif
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The compact spine's hub is placed at the density that TOP_COMPACT_DENSITY gives (flow/top/top.mk).
export PLACE_DENSITY = $(if $(TOP_COMPACT),$(TOP_COMPACT_DENSITY),0.50)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The compact spine's hub: the placer swells cells where its route estimate passes TOP_COMPACT_RC_TARGET
# of the capacity, below its default of 1.0, so that no square of the spine fills up.
ifneq ($(TOP_COMPACT),)
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric $(TOP_COMPACT_RC_TARGET)
endif

# CLOCK TREE
# The trunk, its taps and the partitions' branches are built by hand. The
# tree builder makes only the hub's tree and the fabric clock's, and timing
# is repaired in POST_CTS_TCL once the partitions are balanced and the SDC
# has been read against the built tree.
export PRE_CTS_TCL = $(TOP_HOOKS)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_HOOKS)/post_cts.tcl
export TOP_SCAN_REORDER_TCL = $(TOP_ROOT)/scripts/top_scan_reorder.tcl
export TOP_SLICE_TREE_DIR ?= $(TOP_ROOT)/build/flow-top/targets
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
# On the compact outline, hold is repaired once more on the routed top with extracted parasitics
# (flow/top/routed_hold.tcl).
ifneq ($(TOP_COMPACT),)
export POST_DETAIL_ROUTE_TCL = $(TOP_HOOKS)/routed_hold.tcl
export TOP_ROUTED_HOLD_MARGIN = 12
endif

# FINAL
# The partition's GDS holds its SRAMs as empty cells, which the kit draws no
# layout for.
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_HOOKS)/final_report.tcl
