SLICE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(SLICE_FLOW_DIR)/../..)

# GRADE
# A variant named ghz* is the 1 GHz grade, every other release 1.2's; the SDC reads the grade's settings
# (flow/grades.mk).
include $(PROJECT_DIR)/flow/grades.mk
SLICE_FLOW_GRADE := $(call grade_of,$(FLOW_VARIANT))
$(foreach setting,$(GRADE_SETTINGS),$(eval export $(setting) = $(GRADE.$(SLICE_FLOW_GRADE).$(setting))))

# DESIGN
export DESIGN_NAME = tsd_slice
export DESIGN_NICKNAME = tsd_slice
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/tsd_slice.sdc

# The flow drops SDC_FILE after synthesis, so the later hooks and reports
# read the SDC under this name, in the mode that SIGNOFF_MODE gives.
export SLICE_SDC = $(PROJECT_DIR)/constraints/tsd_slice.sdc

# WIRE ESTIMATE
# The 1 GHz grade estimates wires with per-layer values fitted against extraction (finding E1, run
# record ghz-02-rc); release 1.2's grade keeps the kit's.
ifeq ($(SLICE_FLOW_GRADE),ghz)
override export SET_RC_TCL = $(PROJECT_DIR)/flow/rc/ghz_slice_rc.tcl
endif

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
# The typical view of the slice is written for the sign-off of the top.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# FLOORPLAN
# The die is 3520 sites by 352 rows. Its width is a multiple of the M5 and M7
# pitches (0.192 um), so the copy mirrored about the spine stays on track.
# The core stands 1.08 um (20 sites) inside the side edges and two rows inside
# the top and bottom, so the M6 straps end short of the edge pins.
export DIE_AREA = 0 0 190.08 95.04
export CORE_AREA = 1.08 0.54 189.0 94.5
export FOOTPRINT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/floorplan.tcl
export SCAN_SWAP_TCL = $(PROJECT_DIR)/scripts/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0

# MACROS
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
# Each channel leaves rows of 15.12 um between the halos, since rows under
# 14 um beside a macro get no tap cells. The two columns that stand back to
# back are two halos apart, so no row is left between them.
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export SLICE_TAG_CHANNEL = 17.28
export SLICE_SHARER_CHANNEL = 17.28

# POWER GRID
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
# M5 straps every 2.7 um, twice the first grid's density. At 5.4 um the
# static drop reached 0.46% on VDD and 0.50% on VSS, in the channels beside
# the SRAM columns and at the SRAMs' own pins, against 0.4%.
export SLICE_M5_STRAP_PITCH = 2.7
export SLICE_M6_STRAP_PITCH = 5.4
export SLICE_M6_STRAP_OFFSET = 0.513
export SLICE_M6_STRAP_WIDTH = 0.288

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/global_place.tcl
export SCAN_STITCH_TCL = $(PROJECT_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_CHAIN_MAX = 1000

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, once the SDC has been read again
# against the built tree.
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/post_cts.tcl
export SCAN_REORDER_TCL = $(PROJECT_DIR)/scripts/scan_reorder.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# REPAIR
# Hold inside the slice reads a few ps worse in flat timing of the whole
# design than in the slice alone, so hold repair keeps 10 ps in hand.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# ASAP7 has no antenna rules.
export SKIP_ANTENNA_REPAIR = 1

# FINAL
# The grid's V4 vias at the SRAMs' pin edges break M4 spacing and are removed
# before the final database and GDS are written.
export PRE_FINAL_REPORT_TCL = $(SLICE_FLOW_DIR)/final_report.tcl
