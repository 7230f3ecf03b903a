PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = mdet_top
export DESIGN_NICKNAME = mdet_top
export SYNTH_NETLIST_FILES = $(PROJECT)/build/top/synth/mdet_top.v
export SDC_FILE = $(PROJECT)/build/top/flow.sdc

# libraries, SRAMs and the hardened tile
# The SRAM views are typical only and stand in every corner, with the derate that the SDC gives them.
PLATFORM_LEF = $(PLATFORM_DIR)/lef
PLATFORM_LIB = $(PLATFORM_DIR)/lib/NLDM
SRAMS := fakeram_256x64 fakeram_256x128 fakeram7_64x256
TILE_VIEWS := $(PROJECT)/build/tile/views
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_LEF)/$(sram).lef) $(TILE_VIEWS)/mdet_tile.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(PLATFORM_LIB)/$(sram).lib) $(TILE_VIEWS)/mdet_tile_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(PLATFORM_LIB)/$(sram).lib) $(TILE_VIEWS)/mdet_tile_FF.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach sram,$(SRAMS),$(PLATFORM_LIB)/$(sram).lib) $(TILE_VIEWS)/mdet_tile_TT.lib

# floorplan
# The outline is 1.25 to 1 and holds the west band, the 4 x 4 tile array with its spine and the east band with the keep-out.
export DIE_AREA = 0 0 464.4 371.52
export CORE_AREA = 1.08 1.08 463.32 370.44
export TOP_WEST_BAND = 86
export TOP_CHANNEL = 10
export TOP_EDGE_MARGIN = 4
export TOP_SRAM_GAP = 5
# The keep-out keeps the footprint of the tile of the first freeze, which the integration notes publish for the
# monitor, so the smaller tile of the 68% outline leaves it as it was.
export TOP_KEEPOUT = 69.66 77.76
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(PROJECT)/flow/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scripts/scan_swap.tcl
export SCAN_EXCLUDE = u_core_reset_sync.* u_west_reset_sync.* u_east_reset_sync.* u_cfg_reset_sync.*
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/scripts/top_macros.tcl
export TAPCELL_TCL = $(PROJECT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/scripts/top_pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 33
# chains with 314 of the top's flip-flops, the rest have 313
export SCAN_LONG_CHAINS = 2 3 6 7 9 11 15 19 21 22 27 28
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/scripts/place_report.tcl

# spare cells, laid on a grid after global placement so that the stitched chains never see them
# One grid line runs along the spine's centre line and one through the middle of the gap between the array and the
# east band, the two narrowest stretches of the top's rows. Points over the tiles, the SRAMs and the keep-out are
# skipped.
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scripts/spare_cells.tcl
export SPARE_PREFIX = spare_
export SPARE_PITCH = 30 30
export SPARE_ORIGIN = 388 185.76

# clock tree
# The tree is built over the registers and the copies of the clock gates, each gate copied for every group of at
# most 32 registers as in the tile. The tiles' clock pins then get a tree of their own from the clock port, and the
# registers' tree takes CLOCK_TRUNK_STAGES buffers at its root, so that the tile pins lead the registers by the
# tile's insertion delay. The SRAMs' clock pins tap the registers' tree. Two stages: with the tile's tree of
# 180 ps at SS, the tile registers came 14 ps before the top's at the tree stage with two and 38 ps with three, and
# one stage had left them 9 ps late there (route-15, with a tile tree of 151 ps), which routing made 14.5 ps.
export PRE_CTS_TCL = $(PROJECT)/flow/scripts/clock_wires.tcl
export CLOCK_GATE_GROUP = 32
export CLOCK_TRUNK_STAGES = 2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/scripts/cts_repair.tcl
export MODE_SDC = $(PROJECT)/build/top/flow.sdc
# setup aim of the routed repair, the clock gates' enables and the threshold recovery, in ps
# The steps after the routed repair time sign-off's extraction, so the top aims at the tile's 10 ps. It had 20 ps
# on route-17, when the flow read setup up to 16 ps better than sign-off.
export ROUTED_SETUP_MARGIN = 10
export SHIFT_SDC = $(PROJECT)/flow/constraints/mdet_top_shift.sdc
export CLOCK_TREE_REPORT = $(PROJECT)/build/top/clock_tree.txt
export TILE_CLOCK_REPORT = $(PROJECT)/build/tile/clock_tree_routed.txt

# repair after the tree and after global routing
# Slew and load are repaired with 5% in hand, because sign-off's extraction read up to 1% over the flow's.
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 5
export CAP_MARGIN = 5

# routing
export PRE_DETAIL_ROUTE_TCL = $(PROJECT)/flow/scripts/fill_rows.tcl

# final database and layout
# The SRAM views have no layout, so their cells stay empty in the merged GDS.
export ADDITIONAL_GDS = $(PROJECT)/build/tile/final.gds
export POST_FINAL_REPORT_TCL = $(PROJECT)/flow/scripts/route_report.tcl
export ROUTED_CLOCK_REPORT = $(PROJECT)/build/top/clock_tree_routed.txt
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/scripts/supply_layers_rc.tcl
