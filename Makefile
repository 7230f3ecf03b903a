SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all
all: final-top

# The tile's routed netlist is proved equal to its RTL. The top's routed netlist differs from its RTL at the tiles'
# scan inputs, which its chains drive, and the proof does not yet take them off, so the top's synthesized netlist is proved.
TILE_NETLIST = build/checks/scan/mdet_tile.v

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk

# LEF views of each level, for the checks and the pictures
platform_lef := $(FLOW_HOME)/platforms/asap7/lef
cell_lefs := $(addprefix $(platform_lef)/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef)
tile_lefs := $(cell_lefs)
top_lefs := $(cell_lefs) $(addprefix $(platform_lef)/,fakeram_256x64.lef fakeram_256x128.lef fakeram7_64x256.lef) build/tile/views/mdet_tile.lef

# floorplan and scan targets of the placed levels
.PHONY: check-floorplan
check-floorplan: $(tile_results)/3_place.odb $(top_results)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level tile --def $(tile_results)/3_place.def --config flow/tile/config.mk \
		$(addprefix --lef ,$(tile_lefs))
	$(PYTHON) scripts/check_floorplan.py --level top --def $(top_results)/3_place.def --config flow/top/config.mk \
		$(addprefix --lef ,$(top_lefs)) --tile-def $(tile_results)/3_place.def

# constraints and taps of the placed levels
.PHONY: early-tile early-top
early-tile: $(tile_results)/3_place.odb
	$(SIGNOFF) run signoff/mdet_tile.toml --early $(tile_results)/3_place.def -j 4 --out build/signoff/mdet_tile.early

early-top: $(top_results)/3_place.odb
	$(SIGNOFF) run signoff/mdet_top.toml --early $(top_results)/3_place.def -j 4 --out build/signoff/mdet_top.early

# floorplan, placement and congestion pictures
# OpenROAD draws them from the DEF, since it can't read the router's database.
.PHONY: pictures
pictures: build/pictures/tile_placed.png build/pictures/top_placed.png

.SECONDEXPANSION:
build/pictures/%_placed.png: $$($$*_results)/3_place.odb flow/scripts/pictures.tcl
	mkdir -p $(@D)
	for stage in floorplan placed; do \
		def=$($*_results)/$$([ $$stage = floorplan ] && echo 2_floorplan || echo 3_place).def; \
		QT_QPA_PLATFORM=offscreen LEVEL=$* STAGE=$$stage PICTURES=$(CURDIR)/$(@D) DEF_FILE=$(CURDIR)/$$def \
		LEF_FILES="$(platform_lef)/asap7_tech_1x_201209.lef $($*_lefs)" MAX_ROUTING_LAYER=$(if $(filter tile,$*),M6,M7) \
		openroad -gui -no_splash -exit flow/scripts/pictures.tcl > build/pictures/$*_$$stage.log 2>&1 || exit 1; \
	done

# routed levels, for the documents
build/pictures/%_routed.png: build/%/final.def flow/scripts/pictures.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEVEL=$* STAGE=routed PICTURES=$(CURDIR)/$(@D) DEF_FILE=$(CURDIR)/$< \
		LEF_FILES="$(platform_lef)/asap7_tech_1x_201209.lef $($*_lefs)" MAX_ROUTING_LAYER=$(if $(filter tile,$*),M6,M7) \
		openroad -gui -no_splash -exit flow/scripts/pictures.tcl > build/pictures/$*_routed.log 2>&1

doc/images/%_routed.png: build/pictures/%_routed.png
	cp $< $@

# CI runs the flow of both levels to GDS and holds it to the floorplan, scan and constraint targets.
CI_FLOW_STEPS = latency fourstate place-tile final-tile views-tile place-top check-floorplan final-top scan scan-selftest \
	early-tile early-top
CI_EARLY_STEPS =
