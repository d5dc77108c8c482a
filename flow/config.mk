# mctnr flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build

# Design
export DESIGN_NAME = mctnr
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/mctnr.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Time the shift paths beside the functional ones
export SCAN_PATHS_TIMED = 1

# Libraries
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Bar DFFHQx4, which has no scan twin, and RVT, which only the wrappers' kit cells use. The platform sets
# this list, so only an override keeps the additions.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

# Floorplan
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
# The outline is frozen with the RTL: see the specification's floorplan section for its derivation.
export DIE_AREA = 0 0 265.032 190.620
export CORE_AREA = 2.160 2.160 262.872 188.460
# Channels between facing macros take 222 sites, the most under 12 um.
export MACRO_CHANNEL = 11.988
export MACRO_PLACE_HALO = 1 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = 16
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_checks.tcl
# Spare clusters for metal-only changes, one on each point of a square grid clear of the macros and lanes.
# Each entry of the mix is kind:cell:count, with the LVT cell named without its suffix.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl
export SPARE_PITCH = 26
export SPARE_MIX = inv:INVx2:2 nand2:NAND2x1:3 nor2:NOR2x1:2 aoi21:AOI21x1:1 oai21:OAI21x1:1 xor2:XOR2x1:1 \
  ao22:AO22x1:1 buf2:BUFx2:1 buf4:BUFx4f:1 flop:SDFHx1:3

# Clock trees
# The plan's trunks and lane leaves are built ahead of the tree builder, which then grows a tree under each
# root. The constraints are read again once the trees stand, so that the port budgets follow them, and
# timing is repaired after that.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/func.sdc
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
# Aim hold repair 5 ps past zero for what detailed routing changes. A scan link from one flop to the next
# has about 15 ps to spare at FF, so each larger margin buys a buffer on nearly every link.
export HOLD_SLACK_MARGIN = 5

# Routing
# Signals route on M2 to M7 and clocks on M4 to M7, with M1 for pin access. M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/detail_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_timing.tcl

# Machine
export NUM_CORES = 8
