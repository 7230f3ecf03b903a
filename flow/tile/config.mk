PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = mdet_tile
export DESIGN_NICKNAME = mdet_tile
export SYNTH_NETLIST_FILES = $(PROJECT)/build/tile/synth/mdet_tile.v
export SDC_FILE = $(PROJECT)/build/tile/flow.sdc

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan
# The outline is derived in the floorplan document: 68% of the scan netlist's cell area with its repair margin.
export DIE_AREA = 0 0 69.66 77.76
export CORE_AREA = 1.08 1.08 68.58 76.68
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(PROJECT)/flow/scripts/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scripts/scan_swap.tcl
export TAPCELL_TCL = $(PROJECT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/scripts/tile_pdn.tcl

# placement
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 2
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/scripts/place_report.tcl
