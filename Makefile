SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all
all: final-top

# The routed netlists of both levels are proved equal to their RTL. At the top the proof ties the tiles' scan inputs
# to the scan_in port bits as the RTL does, so the chains into the tiles are left to the scan-shift check.
TILE_NETLIST = build/checks/scan/mdet_tile.v
TOP_NETLIST = build/checks/scan/mdet_top.v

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

# routed levels against the specification's targets, with the misses that signoff/pending lists
routed_reports := --tile build/tile/reports/asap7/mdet_tile/base/routed.txt --top build/top/reports/asap7/mdet_top/base/routed.txt

.PHONY: check-routed check-routed-selftest
check-routed: $(tile_results)/6_final.odb $(top_results)/6_final.odb
	$(PYTHON) scripts/check_routed.py $(routed_reports) --pending signoff/pending

# The check must fail each bad case with its line, and pass the good ones.
routed_cases := tests/cases/routed
routed_selftest_dir := $(CHECKS_DIR)/routed

# one case: $(call routed_case,NAME,TILE,TOP,PENDING,OUTCOME,LINE)
routed_case = \
	$(PYTHON) scripts/check_routed.py --tile $(routed_cases)/$(2) --top $(routed_cases)/$(3) --pending $(routed_cases)/$(4) \
		> $(routed_selftest_dir)/$(1).log 2>&1; status=$$?; \
	if [ $(if $(filter pass,$(5)),$$status -eq 0,$$status -ne 0) ] && grep -q '$(6)' $(routed_selftest_dir)/$(1).log; then \
		echo "PASS check-routed-selftest $(1): $$(grep -m1 '$(6)' $(routed_selftest_dir)/$(1).log)"; \
	else \
		cat $(routed_selftest_dir)/$(1).log; echo "FAIL check-routed-selftest $(1): exit $$status"; exit 1; \
	fi

check-routed-selftest:
	@rm -rf $(routed_selftest_dir)
	@mkdir -p $(routed_selftest_dir)
	@$(call routed_case,clean,tile.txt,top.txt,pending,pass,^PASS whole SLVT share)
	@$(call routed_case,listed,tile.txt,top_open.txt,pending_open,pass,^OPEN top slack: setup -46.3 ps)
	@$(call routed_case,slvt,tile_slvt.txt,top.txt,pending,fail,^FAIL tile SLVT share: 30.0%)
	@$(call routed_case,marker,tile.txt,top_marker.txt,pending,fail,^FAIL top router markers: 1 in)
	@$(call routed_case,unrouted,tile_unrouted.txt,top.txt,pending,fail,^FAIL tile unrouted nets: 1 .signal)
	@$(call routed_case,supply,tile.txt,top_supply.txt,pending,fail,^FAIL top supply pins: 2 off)
	@$(call routed_case,macro,tile.txt,top_macro.txt,pending,fail,^FAIL top macros: 1 of 21 outside)
	@$(call routed_case,slack,tile.txt,top_open.txt,pending,fail,^FAIL top slack: setup -46.3 ps)
	@$(call routed_case,hold,tile.txt,top_hold.txt,pending,fail,^FAIL top hold-buffer area: 7.00% of)
	@$(call routed_case,missing,tile.txt,top_missing.txt,pending,fail,^FAIL top hold-buffer area: no hold_buffer_area_pct)
	@$(call routed_case,unparsed,tile_unparsed.txt,top.txt,pending,fail,^FAIL tile report: unparsed line 17)
	@$(call routed_case,absent,absent.txt,top.txt,pending,fail,^FAIL tile report: cannot read)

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

# CI runs the flow of both levels to GDS and holds it to the floorplan, routing, scan and constraint targets.
CI_FLOW_STEPS = latency fourstate place-tile final-tile views-tile place-top check-floorplan final-top check-routed \
	check-routed-selftest scan scan-selftest early-tile early-top
CI_EARLY_STEPS =
