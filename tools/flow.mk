# place and route: OpenROAD-flow-scripts run by laypnr

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8

tile_results := build/tile/results/asap7/mdet_tile/base
top_results := build/top/results/asap7/mdet_top/base

# clock tree and repair settings of each level
# The tree's skew is bounded, because registers on port paths must stay within 5% of the period of the mean
# arrival, and the tree builder would otherwise spend skew on timing. The top's tree is built from LVT buffers of
# BUFx12f and smaller, which at the top's tree stage gave a mean arrival of 344 ps against 470 ps with the RVT
# buffers that the tree builder picks by itself. The root buffer named here heads every gated net's tree, one for
# each of the 391 gate copies of at most 32 registers: as BUFx24 on route-17 they took 9.5 of the tree's 13.25 mW
# at TT, so it is BUFx6f, and the BUFx24 trunk stages of flow/scripts/cts_repair.tcl drive the clock port's net.
# The tile's tree takes the builder's own buffers: with the
# top's list a tile took 13.17 mW at TT on route-15; trials of this flow gave 12.13 mW with the builder's buffers and
# 12.40 mW with BUFx12f and smaller LVT ones, for 180 and 147 ps of insertion at SS. The top's trunk stages make up
# the later tile registers (flow/top/config.mk). At the top, repair puts no buffers
# against crosstalk on the nets into and over the tiles, which no limit asks for (22,217 buffers at route-1).
cts_args := CTS_ARGS='-max_skew 30 -root_buf BUFx6f_ASAP7_75t_L \
	-buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}'
tile_cts_args := CTS_ARGS='-max_skew 30'
top_cts_args := $(cts_args)
tile_settings := $(tile_cts_args) \
	POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/hooks/routed_repair.tcl \
	MISSION_SDC=$(CURDIR)/build/tile/mission.sdc
top_settings := $(top_cts_args) \
	PRE_RESIZE_TCL=$(CURDIR)/tools/hooks/repair_settings.tcl \
	PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/hooks/repair_settings.tcl \
	POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/hooks/routed_repair.tcl

# one call of the stock flow: $(call orfs,LEVEL,TARGETS)
# The copied netlist and SDC are named with -o, or the stock flow would synthesize again. Its stages are named as
# goals in order and have no order among them, so they run one at a time even under make -j.
orfs = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(PNR_THREADS) \
	$($(1)_settings) \
	-o $(CURDIR)/$($(1)_results)/1_2_yosys.v \
	-o $(CURDIR)/$($(1)_results)/1_2_yosys.sdc \
	$(2)

# a stage's database as DEF: $(call to_def,LEVEL,STAGE)
to_def = $(call orfs,$(1),run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$(2)_def \
	ODB_FILE=$(CURDIR)/$($(1)_results)/$(2).odb DEF_FILE=$(CURDIR)/$($(1)_results)/$(2).def)

# a script of the project on a level's database: $(call orfs_run,LEVEL,SCRIPT,LOG,SETTINGS)
orfs_run = $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(3) $(4))

tile_floorplan_scripts := $(addprefix flow/scripts/,tile_pins.tcl scan_swap.tcl tapcell.tcl tile_pdn.tcl)
tile_place_scripts := $(addprefix flow/scripts/,scan_stitch.tcl spare_cells.tcl place_report.tcl)

# tile
# copied only when its content changed, so that an equal netlist keeps the later stages
$(tile_results)/1_2_yosys.v: build/tile/synth/mdet_tile.v
	mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

$(tile_results)/1_2_yosys.sdc: flow/constraints/mdet_tile_func.sdc tools/flow.mk
	mkdir -p $(@D)
	printf 'set scan_en_free 1\nsource %s\n# %s\n' $(CURDIR)/$< "$$(sha256sum < $<)" > build/tile/flow.sdc
	cmp -s build/tile/flow.sdc $@ || cp build/tile/flow.sdc $@

# the mission constraints with scan_en at 0, for the repair on the extracted routes
build/tile/mission.sdc: flow/constraints/mdet_tile_func.sdc
	mkdir -p $(@D)
	printf 'set scan_en_free 0\nsource %s\n# %s\n' $(CURDIR)/$< "$$(sha256sum < $<)" > $@

$(tile_results)/1_synth.odb: $(tile_results)/1_2_yosys.v $(tile_results)/1_2_yosys.sdc
	$(call orfs,tile,do-1_synth)

$(tile_results)/2_floorplan.odb: $(tile_results)/1_synth.odb flow/tile/config.mk $(tile_floorplan_scripts)
	$(call orfs,tile,do-floorplan)
	$(call to_def,tile,2_floorplan)

$(tile_results)/3_place.odb: $(tile_results)/2_floorplan.odb $(tile_place_scripts)
	$(call orfs,tile,do-place)
	$(call to_def,tile,3_place)

# clock tree, with repair against the built tree
tile_cts_scripts := $(addprefix flow/scripts/,clock_wires.tcl cts_repair.tcl clock_report.tcl scan_reorder.tcl clock_gate_split.tcl)

# the tree builder's settings, rewritten only when they change, so that a change to them redoes the tree
build/%/cts_settings.txt: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; echo "$($*_cts_args)" > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@

$(tile_results)/4_cts.odb: $(tile_results)/3_place.odb flow/tile/config.mk $(tile_cts_scripts) build/tile/cts_settings.txt
	$(call orfs,tile,do-cts)

# global route, with repair on its wires
$(tile_results)/5_1_grt.odb: $(tile_results)/4_cts.odb
	$(call orfs,tile,do-5_1_grt)

# detailed route on M2 to M6, after the rows are filled
$(tile_results)/5_2_route.odb: $(tile_results)/5_1_grt.odb flow/scripts/fill_rows.tcl tools/hooks/routed_repair.tcl flow/scripts/vt_recovery.tcl \
		flow/scripts/clock_gate_setup.tcl flow/scripts/extract_routes.tcl build/tile/mission.sdc
	$(call orfs,tile,do-5_2_route)

# final database, extraction and the routed figures
$(tile_results)/6_final.odb: $(tile_results)/5_2_route.odb flow/scripts/route_report.tcl flow/scripts/clock_report.tcl \
		flow/scripts/extract_routes.tcl flow/scripts/routed_timing.tcl
	$(call orfs,tile,do-5_3_fillcell do-5_route do-5_route.sdc do-finish)

# layout for sign-off
build/tile/final.def build/tile/final.gds &: $(tile_results)/6_final.odb flow/scripts/gds_without_dates.py
	$(call orfs,tile,do-gds)
	cp $(tile_results)/6_final.def build/tile/final.def
	klayout -zz -rd source=$(tile_results)/6_final.gds -rd target=build/tile/final.gds -r flow/scripts/gds_without_dates.py

$(tile_results)/congestion.txt: $(tile_results)/3_place.odb flow/scripts/congestion.tcl
	$(call orfs_run,tile,congestion.tcl,congestion)
	grep -A12 GRT-0096 build/tile/logs/asap7/mdet_tile/base/congestion.log > $@

# LEF and Liberty of a level's final database: $(call write_views,LEVEL)
# Each corner's view is written in a session of its own, from the routed tree and the SDC without the clock's
# driving cell.
define write_views
mkdir -p build/$(1)/views
printf 'set writing_views 1\nset clock_tree_built 1\nsource %s\n' $(CURDIR)/flow/constraints/mdet_$(1)_func.sdc > build/$(1)/views.sdc
$(foreach corner,slow typical fast,$(call orfs_run,$(1),views.tcl,views_$(corner),CORNERS=$(corner) \
		VIEWS_SOURCE=6_final VIEWS_SDC=$(CURDIR)/build/$(1)/views.sdc VIEWS_DIR=$(CURDIR)/build/$(1)/views \
		TIMER_SETTINGS_TCL=$(CURDIR)/tools/hooks/timer_settings.tcl) &&) true
endef

tile_views := build/tile/views
tile_view_files := $(tile_views)/mdet_tile.lef $(addprefix $(tile_views)/mdet_tile_,SS.lib TT.lib FF.lib)

$(tile_view_files) &: $(tile_results)/6_final.odb flow/scripts/views.tcl flow/constraints/mdet_tile_func.sdc tools/hooks/timer_settings.tcl
	$(call write_views,tile)

# top
top_floorplan_scripts := $(addprefix flow/scripts/,top_plan.tcl top_pins.tcl ports.tcl top_macros.tcl scan_swap.tcl tapcell.tcl top_pdn.tcl)
top_place_scripts := $(addprefix flow/scripts/,scan_stitch.tcl spare_cells.tcl place_report.tcl) tools/hooks/repair_settings.tcl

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

# clock tree, with each tile's clock pin driven early by the tile's insertion delay
top_cts_scripts := $(addprefix flow/scripts/,clock_wires.tcl cts_repair.tcl clock_report.tcl scan_reorder.tcl clock_gate_split.tcl)

$(top_results)/4_cts.odb: $(top_results)/3_place.odb flow/top/config.mk $(top_cts_scripts) build/top/cts_settings.txt
	$(call orfs,top,do-cts)

$(top_results)/5_1_grt.odb: $(top_results)/4_cts.odb tools/hooks/repair_settings.tcl
	$(call orfs,top,do-5_1_grt)

# detailed route on M2 to M7
$(top_results)/5_2_route.odb: $(top_results)/5_1_grt.odb flow/scripts/fill_rows.tcl tools/hooks/routed_repair.tcl flow/scripts/clock_gate_setup.tcl \
		flow/scripts/vt_recovery.tcl flow/scripts/extract_routes.tcl
	$(call orfs,top,do-5_2_route)

$(top_results)/6_final.odb: $(top_results)/5_2_route.odb flow/scripts/route_report.tcl flow/scripts/clock_report.tcl \
		flow/scripts/supply_layers_rc.tcl flow/scripts/extract_routes.tcl flow/scripts/routed_timing.tcl
	$(call orfs,top,do-5_3_fillcell do-5_route do-5_route.sdc do-finish)

# layout for sign-off, merged with the tile's GDS
build/top/final.def build/top/final.gds &: $(top_results)/6_final.odb build/tile/final.gds flow/scripts/gds_without_dates.py
	$(call orfs,top,do-gds)
	cp $(top_results)/6_final.def build/top/final.def
	klayout -zz -rd source=$(top_results)/6_final.gds -rd target=build/top/final.gds -r flow/scripts/gds_without_dates.py

$(top_results)/congestion.txt: $(top_results)/3_place.odb flow/scripts/congestion.tcl
	$(call orfs_run,top,congestion.tcl,congestion)
	grep -A13 GRT-0096 build/top/logs/asap7/mdet_top/base/congestion.log > $@

# hand-off views of the top, with the tiles and SRAMs by their own views
top_views := build/top/views
top_view_files := $(top_views)/mdet_top.lef $(addprefix $(top_views)/mdet_top_,SS.lib TT.lib FF.lib)

$(top_view_files) &: $(top_results)/6_final.odb flow/scripts/views.tcl flow/constraints/mdet_top_func.sdc tools/hooks/timer_settings.tcl
	$(call write_views,top)

.PHONY: floorplan-tile place-tile cts-tile grt-tile route-tile final-tile views-tile congestion-tile
floorplan-tile: $(tile_results)/2_floorplan.odb
place-tile: $(tile_results)/3_place.odb
cts-tile: $(tile_results)/4_cts.odb
grt-tile: $(tile_results)/5_1_grt.odb
route-tile: $(tile_results)/5_2_route.odb
final-tile: build/tile/final.def build/tile/final.gds
views-tile: $(tile_view_files)
congestion-tile: $(tile_results)/congestion.txt

.PHONY: floorplan-top place-top cts-top grt-top route-top final-top views-top congestion-top
floorplan-top: $(top_results)/2_floorplan.odb
place-top: $(top_results)/3_place.odb
cts-top: $(top_results)/4_cts.odb
grt-top: $(top_results)/5_1_grt.odb
route-top: $(top_results)/5_2_route.odb
final-top: build/top/final.def build/top/final.gds
views-top: $(top_view_files)
congestion-top: $(top_results)/congestion.txt

# flat timing of the routed top with the sixteen tiles' netlists and parasitics, one mode and corner a session
# OpenSTA reads the hierarchy from the netlists, which the layout tool's read_spef -path does not take.
# FLAT_PARASITICS=signoff reads the extraction of each level's whole sign-off run, and flow the router's. Sign-off's
# files are not prerequisites, so that make never starts a sign-off run for them: a file that is missing, or older
# than the netlist it is read with, fails the session.
FLAT_PARASITICS ?= signoff
FLAT_THREADS ?= 4
flat_dir := build/flat/$(FLAT_PARASITICS)
flat_runs := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
flat_spef = $(if $(filter signoff,$(FLAT_PARASITICS)),build/signoff/mdet_$(1)/parasitics/$(2).spef,build/$(1)/results/asap7/mdet_$(1)/base/6_final.spef)

$(flat_dir)/%.txt: $(top_results)/6_final.odb $(tile_results)/6_final.odb flow/scripts/flat_timing.tcl \
		flow/constraints/mdet_top_func.sdc flow/constraints/mdet_top_shift.sdc
	mkdir -p $(@D)
	rm -f $@
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	case $$corner in slow) name=SS;; typical) name=TT;; fast) name=FF;; *) name=;; esac; \
	case $(FLAT_PARASITICS) in signoff|flow) ;; *) echo "FLAT FAIL $$mode $$corner: FLAT_PARASITICS is signoff or flow, not $(FLAT_PARASITICS)"; exit 1;; esac; \
	[ -n "$$name" ] || { echo "FLAT FAIL $$mode $$corner: no such corner"; exit 1; }; \
	for level in top tile; do \
		spef=$(call flat_spef,$$level,$$name); \
		[ -s $$spef ] || { echo "FLAT FAIL $$mode $$corner: no parasitics $$spef"; exit 1; }; \
		netlist=build/$$level/results/asap7/mdet_$$level/base/6_final.v; \
		if [ $(FLAT_PARASITICS) = signoff ] && [ $$spef -ot $$netlist ]; then \
			echo "FLAT FAIL $$mode $$corner: $$spef is older than $$netlist"; exit 1; \
		fi; \
	done; \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(CURDIR)/$@ \
	FLAT_PARASITICS=$(FLAT_PARASITICS) MODE_SDC_FILE=$(CURDIR)/flow/constraints/mdet_top_$$mode.sdc \
	TOP_NETLIST=$(CURDIR)/$(top_results)/6_final.v TOP_SPEF=$(CURDIR)/$(call flat_spef,top,$$name) \
	TILE_NETLIST=$(CURDIR)/$(tile_results)/6_final.v TILE_SPEF=$(CURDIR)/$(call flat_spef,tile,$$name) \
	sta -no_init -no_splash -exit -threads $(FLAT_THREADS) flow/scripts/flat_timing.tcl > $(flat_dir)/$*.log 2>&1 \
		|| { grep -E 'FLAT FAIL|Error' $(flat_dir)/$*.log; tail -5 $(flat_dir)/$*.log; rm -f $@; exit 1; }

# The sessions write figures; scripts/check_flat.py judges all six against their limits and signoff/pending.
.PHONY: flat-timing
flat-timing: $(addprefix $(flat_dir)/,$(addsuffix .txt,$(flat_runs)))
	$(PYTHON) scripts/check_flat.py --parasitics $(FLAT_PARASITICS) --pending signoff/pending \
		$(foreach run,$(flat_runs),--report $(run)=$(flat_dir)/$(run).txt)
