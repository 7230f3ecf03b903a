# place and route: OpenROAD-flow-scripts run by laypnr

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8

tile_results := build/tile/results/asap7/mdet_tile/base
top_results := build/top/results/asap7/mdet_top/base

# one call of the stock flow: $(call orfs,LEVEL,TARGETS)
# The copied netlist and SDC are named with -o, or the stock flow would synthesize again.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(PNR_THREADS) \
	-o $(CURDIR)/$($(1)_results)/1_2_yosys.v \
	-o $(CURDIR)/$($(1)_results)/1_2_yosys.sdc \
	$(2)

# a stage's database as DEF: $(call to_def,LEVEL,STAGE)
to_def = $(call orfs,$(1),run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(2)_def \
	ODB_FILE=$(CURDIR)/$($(1)_results)/$(2).odb DEF_FILE=$(CURDIR)/$($(1)_results)/$(2).def)

# a script of the project on a level's database: $(call orfs_run,LEVEL,SCRIPT,LOG,SETTINGS)
orfs_run = $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(3) $(4))

tile_floorplan_scripts := $(addprefix flow/scripts/,tile_pins.tcl scan_swap.tcl tapcell.tcl tile_pdn.tcl)
tile_place_scripts := $(addprefix flow/scripts/,scan_stitch.tcl place_report.tcl)

# tile
# copied only when its content changed, so that an equal netlist keeps the later stages
$(tile_results)/1_2_yosys.v: build/tile/synth/mdet_tile.v
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(tile_results)/1_2_yosys.sdc: flow/constraints/mdet_tile_func.sdc tools/flow.mk
	mkdir -p $(@D)
	printf 'set scan_en_free 1\nsource %s\n# %s\n' $(CURDIR)/$< "$$(sha256sum < $<)" > build/tile/flow.sdc
	cmp -s build/tile/flow.sdc $@ || cp build/tile/flow.sdc $@

$(tile_results)/1_synth.odb: $(tile_results)/1_2_yosys.v $(tile_results)/1_2_yosys.sdc
	$(call orfs,tile,do-1_synth)

$(tile_results)/2_floorplan.odb: $(tile_results)/1_synth.odb flow/tile/config.mk $(tile_floorplan_scripts)
	$(call orfs,tile,do-floorplan)
	$(call to_def,tile,2_floorplan)

$(tile_results)/3_place.odb: $(tile_results)/2_floorplan.odb $(tile_place_scripts)
	$(call orfs,tile,do-place)
	$(call to_def,tile,3_place)

$(tile_results)/congestion.txt: $(tile_results)/3_place.odb flow/scripts/congestion.tcl
	$(call orfs_run,tile,congestion.tcl,congestion)
	grep -A12 GRT-0096 build/tile/logs/asap7/mdet_tile/base/congestion.log > $@

# Each corner's view is written in a session of its own, from the SDC without the clock's driving cell.
tile_views := build/tile/views
tile_view_files := $(tile_views)/mdet_tile.lef $(addprefix $(tile_views)/mdet_tile_,SS.lib TT.lib FF.lib)

$(tile_view_files) &: $(tile_results)/3_place.odb flow/scripts/views.tcl flow/constraints/mdet_tile_func.sdc
	mkdir -p $(tile_views)
	printf 'set writing_views 1\nsource %s\n' $(CURDIR)/flow/constraints/mdet_tile_func.sdc > build/tile/views.sdc
	$(foreach corner,slow typical fast,$(call orfs_run,tile,views.tcl,views_$(corner),CORNERS=$(corner) \
		VIEWS_SOURCE=3_place VIEWS_SDC=$(CURDIR)/build/tile/views.sdc VIEWS_DIR=$(CURDIR)/$(tile_views)) &&) true

# top
top_floorplan_scripts := $(addprefix flow/scripts/,top_plan.tcl top_pins.tcl ports.tcl top_macros.tcl scan_swap.tcl tapcell.tcl top_pdn.tcl)
top_place_scripts := $(addprefix flow/scripts/,scan_stitch.tcl place_report.tcl)

# copied only when its content changed, so that an equal netlist keeps the later stages
$(top_results)/1_2_yosys.v: build/top/synth/mdet_top.v
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

# The top places with scan_en at its mission value: its 33 scan ports share the north edge while the chains
# spread over the die, so shift paths timed at the mission clock would only stretch buffer chains across it.
$(top_results)/1_2_yosys.sdc: flow/constraints/mdet_top_func.sdc tools/flow.mk
	mkdir -p $(@D)
	printf 'set scan_en_free 0\nsource %s\n# %s\n' $(CURDIR)/$< "$$(sha256sum < $<)" > build/top/flow.sdc
	cmp -s build/top/flow.sdc $@ || cp build/top/flow.sdc $@

$(top_results)/1_synth.odb: $(top_results)/1_2_yosys.v $(top_results)/1_2_yosys.sdc $(tile_view_files)
	$(call orfs,top,do-1_synth)

$(top_results)/2_floorplan.odb: $(top_results)/1_synth.odb flow/top/config.mk $(top_floorplan_scripts)
	$(call orfs,top,do-floorplan)
	$(call to_def,top,2_floorplan)

$(top_results)/3_place.odb: $(top_results)/2_floorplan.odb $(top_place_scripts)
	$(call orfs,top,do-place)
	$(call to_def,top,3_place)

$(top_results)/congestion.txt: $(top_results)/3_place.odb flow/scripts/congestion.tcl
	$(call orfs_run,top,congestion.tcl,congestion)
	grep -A13 GRT-0096 build/top/logs/asap7/mdet_top/base/congestion.log > $@

.PHONY: floorplan-tile place-tile views-tile congestion-tile
floorplan-tile: $(tile_results)/2_floorplan.odb
place-tile: $(tile_results)/3_place.odb
views-tile: $(tile_view_files)
congestion-tile: $(tile_results)/congestion.txt

.PHONY: floorplan-top place-top congestion-top
floorplan-top: $(top_results)/2_floorplan.odb
place-top: $(top_results)/3_place.odb
congestion-top: $(top_results)/congestion.txt
