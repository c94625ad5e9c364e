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
TOP_SLICE_LEF ?= $(TOP_ROOT)/build/views/tsd_slice.lef
TOP_SLICE_SLOW_LIB ?= $(TOP_ROOT)/build/views/tsd_slice_slow.lib
TOP_SLICE_FAST_LIB ?= $(TOP_ROOT)/build/views/tsd_slice_fast.lib
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_SLICE_SLOW_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_FAST_LIB)

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_ROOT)/constraints/tsd_top.sdc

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
# Cells keep 2.16 um off the partitions, room for the wires that leave their pins to turn.
export MACRO_PLACE_HALO = 2.16 2.16
export PDN_TCL = $(TOP_HOOKS)/pdn.tcl

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
