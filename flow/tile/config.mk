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
export DIE_AREA = 0 0 66.312 73.98
export CORE_AREA = 1.08 1.08 65.232 72.9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(PROJECT)/flow/scripts/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scripts/scan_swap.tcl
export TAPCELL_TCL = $(PROJECT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/scripts/tile_pdn.tcl

# placement
export PLACE_DENSITY = 0.75
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 2
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/scripts/place_report.tcl

# spare cells, laid on a grid after global placement so that the stitched chains never see them
# A 16 x 18 um grid from (9, 10) puts four by four sets at the centres of equal parts of the core.
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scripts/spare_cells.tcl
export SPARE_PREFIX = spare_
export SPARE_PITCH = 16 18
export SPARE_ORIGIN = 9 10

# clock tree
# The tree is built on its own from the clk_core pin. Each clock gate is first copied for every group of at most 32
# registers, so that registers under different gates share the tree down to the last levels. Its skew bound, with a
# reserve for routing, is a setting of the tools' make include.
export PRE_CTS_TCL = $(PROJECT)/flow/scripts/clock_wires.tcl
export CLOCK_GATE_GROUP = 32
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/scripts/cts_repair.tcl
export MODE_SDC = $(PROJECT)/build/tile/flow.sdc
export CLOCK_TREE_REPORT = $(PROJECT)/build/tile/clock_tree.txt

# repair after the tree and after global routing
# Hold inside the tile reads 4 to 6 ps worse in flat timing than in the tile alone. Repair aims at 10 ps, because
# the routed hold at the fast corner comes out about 4 ps under the aim of the last repair.
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 5
export CAP_MARGIN = 5

# routing
# Fillers and decaps go in before detailed routing, so that the router sees their first-metal shapes.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT)/flow/scripts/fill_rows.tcl

# final database
export POST_FINAL_REPORT_TCL = $(PROJECT)/flow/scripts/route_report.tcl
export ROUTED_CLOCK_REPORT = $(PROJECT)/build/tile/clock_tree_routed.txt
