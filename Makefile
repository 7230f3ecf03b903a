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

# proof that no symbol pair is accepted while the symbol buffer is in reset, with resets of the minimum length
.PHONY: formal
formal:
	bash tests/formal/run.sh $(CHECKS_DIR)/formal

# constraints and taps of the placed levels
.PHONY: early-tile early-top
early-tile: $(tile_results)/3_place.odb
	$(SIGNOFF) run signoff/mdet_tile.toml --early $(tile_results)/3_place.def -j 4 --out build/signoff/mdet_tile.early

early-top: $(top_results)/3_place.odb
	$(SIGNOFF) run signoff/mdet_top.toml --early $(top_results)/3_place.def -j 4 --out build/signoff/mdet_top.early

# supply feed points of the top for sign-off, from its placed grid
.PHONY: power-sources
power-sources: $(top_results)/3_place.odb
	$(PYTHON) scripts/power_sources.py --def $(top_results)/3_place.def --toml signoff/mdet_top.toml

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

# hand-off views of each level
# The SPEF comes with the final database and has no rule of its own, so every file is checked once copied.
handoff_dir := build/handoff
handoff_names = $(addprefix mdet_$(1),.gds .lef _SS.lib _TT.lib _FF.lib .v .spef _func.sdc _shift.sdc)
handoff_sources = build/$(1)/final.gds $($(1)_view_files) $(scan_dir)/mdet_$(1).v $($(1)_results)/6_final.spef \
	$(addprefix flow/constraints/mdet_$(1)_,func.sdc shift.sdc)

define collect_handoff
rm -rf $(handoff_dir)/$(1)
mkdir -p $(handoff_dir)/$(1)
@sources=($(call handoff_sources,$(1))); names=($(call handoff_names,$(1))); missing=0; \
if [ $${#sources[@]} -ne $${#names[@]} ]; then echo "FAIL handoff $(1): $${#sources[@]} sources for $${#names[@]} files"; exit 1; fi; \
for i in $${!names[@]}; do \
	file=$(handoff_dir)/$(1)/$${names[$$i]}; \
	if [ -s $${sources[$$i]} ]; then cp $${sources[$$i]} $$file; fi; \
	if [ -s $$file ]; then \
		printf '%12d  %s\n' $$(stat -c %s $$file) $$file; \
	else \
		echo "FAIL handoff $(1): $${sources[$$i]} is missing or empty"; missing=1; \
	fi; \
done; \
exit $$missing
endef

.PHONY: handoff handoff-tile handoff-top
handoff: handoff-tile handoff-top

handoff-tile: build/tile/final.gds $(tile_view_files) $(scan_dir)/mdet_tile.v $(tile_results)/6_final.odb
	$(call collect_handoff,tile)

handoff-top: build/top/final.gds $(top_view_files) $(scan_dir)/mdet_top.v $(top_results)/6_final.odb
	$(call collect_handoff,top)

# whole sign-off runs, which pass on SIGNOFF PASS alone
# Each run keeps build/signoff/NAME, where the top's run finds the tile's, and renews runs/signoff.csv.
signoff_run = mkdir -p build/signoff; \
	$(SIGNOFF) run signoff/$(1).toml --record -j 4 2>&1 | tee build/signoff/$(1).log; \
	grep -q '^SIGNOFF PASS' build/signoff/$(1).log

.PHONY: signoff-tile signoff-top
signoff-tile: final-tile
	$(call signoff_run,mdet_tile)

signoff-top: final-top
	$(call signoff_run,mdet_top)

# Sign-off from a clean checkout, outside CI: both levels to GDS with their views, both whole runs and the checks
# that the command does not make. Every step runs even after a failure, and the target fails if any step did.
signoff_steps := final-tile views-tile final-top views-top handoff signoff-tile signoff-top flat-timing \
	check-floorplan check-routed scan latency fourstate resets formal
signoff_logs := build/signoff/steps

.PHONY: signoff
signoff:
	@mkdir -p $(signoff_logs); rm -f $(signoff_logs)/summary.txt; \
	for step in $(signoff_steps); do \
	  start=$$(date +%s); echo "$$step, log in $(signoff_logs)/$$step.log"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$step > $(signoff_logs)/$$step.log 2>&1; then \
	    result=PASS; else result=FAIL; fi; \
	  verdict=$$(grep -h '^SIGNOFF ' $(signoff_logs)/$$step.log | tail -1 | cut -d: -f1); \
	  echo "$$result $$step ($$(( $$(date +%s) - start )) s)$${verdict:+, $$verdict}" >> $(signoff_logs)/summary.txt; \
	done; \
	cat $(signoff_logs)/summary.txt; \
	! grep -q '^FAIL' $(signoff_logs)/summary.txt

# CI runs the flow of both levels to GDS and holds it to the floorplan, routing, scan and constraint targets.
CI_FLOW_STEPS = latency fourstate resets formal place-tile final-tile views-tile place-top check-floorplan final-top check-routed \
	check-routed-selftest scan scan-selftest early-tile early-top
CI_EARLY_STEPS =
