SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all
all: final-top

# The routed netlists of both levels are proved equal to their synthesized netlists, which are proved equal to the
# RTL. At the top the proof ties the tiles' scan inputs to the scan_in port bits as the RTL does, so the chains into
# the tiles are left to the scan-shift check.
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
	mkdir -p $(CHECKS_DIR)/floorplan
	$(PYTHON) scripts/check_floorplan.py --level tile --def $(tile_results)/3_place.def --config flow/tile/config.mk \
		$(addprefix --lef ,$(tile_lefs)) --spare-map $(CHECKS_DIR)/floorplan/spare_sets_tile.txt
	$(PYTHON) scripts/check_floorplan.py --level top --def $(top_results)/3_place.def --config flow/top/config.mk \
		$(addprefix --lef ,$(top_lefs)) --tile-def $(tile_results)/3_place.def --spare-map $(CHECKS_DIR)/floorplan/spare_sets_top.txt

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
	@$(call routed_case,whole,tile_hold_whole.txt,top.txt,pending,fail,^FAIL whole hold-buffer area: 7.)
	@$(call routed_case,unparsed,tile_unparsed.txt,top.txt,pending,fail,^FAIL tile report: unparsed line 17)
	@$(call routed_case,absent,absent.txt,top.txt,pending,fail,^FAIL tile report: cannot read)
	@$(call routed_case,spare_missing,tile_spare_missing.txt,top.txt,pending,fail,^FAIL tile spare cells: no spare_sets in)
	@$(call routed_case,spare_none,tile.txt,top_spare_none.txt,pending,fail,^FAIL top spare cells: 0 cells in 0 sets)
	@$(call routed_case,spare_share,tile.txt,top_spare_share.txt,pending,fail,^FAIL top spare cells: 638 cells in 58 sets, 200.0 um2, 1.79%)

# The flat timing verdict must fail each bad case with its line, and pass the good ones. A case replaces some of the
# six clean reports.
flat_cases := tests/cases/flat
flat_selftest_dir := $(CHECKS_DIR)/flat

# one case: $(call flat_case,NAME,REPLACED MODE_CORNER=FILE,PENDING,OUTCOME,LINE)
flat_case = \
	reports="$(foreach run,func_slow func_typical func_fast shift_slow shift_typical shift_fast,--report \
		$(run)=$(or $(patsubst $(run)=%,$(flat_cases)/%,$(filter $(run)=%,$(2))),$(flat_cases)/clean/$(run).txt))"; \
	$(PYTHON) scripts/check_flat.py --parasitics signoff --pending $(flat_cases)/$(3) $$reports \
		> $(flat_selftest_dir)/$(1).log 2>&1; status=$$?; \
	if [ $(if $(filter pass,$(4)),$$status -eq 0,$$status -ne 0) ] && grep -q '$(5)' $(flat_selftest_dir)/$(1).log; then \
		echo "PASS check-flat-selftest $(1): $$(grep -m1 '$(5)' $(flat_selftest_dir)/$(1).log)"; \
	else \
		cat $(flat_selftest_dir)/$(1).log; echo "FAIL check-flat-selftest $(1): exit $$status"; exit 1; \
	fi

.PHONY: check-flat-selftest
check-flat-selftest:
	@rm -rf $(flat_selftest_dir)
	@mkdir -p $(flat_selftest_dir)
	@$(call flat_case,clean,,pending,pass,^flat timing: 0 failed)
	@$(call flat_case,input,func_slow=func_slow_input.txt,pending,fail,^FAIL flat func slow setup from inputs: -3.5 ps)
	@$(call flat_case,hold,shift_fast=shift_fast_hold.txt,pending,fail,^FAIL flat shift fast stall hold: -0.4 ps)
	@$(call flat_case,broadcast,func_typical=func_typical_broadcast.txt,pending,fail,^FAIL flat func typical broadcast setup: -12.6 ps)
	@$(call flat_case,output,func_fast=func_fast_output.txt,pending,fail,^FAIL flat func fast setup to outputs: -1.2 ps)
	@$(call flat_case,tns,func_typical=func_typical_tns.txt,pending,fail,^FAIL flat func typical setup TNS: -0.1 ps)
	@$(call flat_case,skew,func_fast=func_fast_skew.txt,pending,fail,^FAIL flat func fast skew of the trees. own arrivals: 121.3 ps)
	@$(call flat_case,mean,func_slow=func_slow_mean.txt,pending,fail,^FAIL flat func slow top registers. mean arrival: 400.5 ps)
	@$(call flat_case,spread,func_slow=func_slow_spread.txt shift_slow=shift_slow_spread.txt,pending,fail,^FAIL flat shift slow spread with the derates: 134.1 ps)
	@$(call flat_case,listed,func_slow=func_slow_spread.txt shift_slow=shift_slow_spread.txt,pending_spread,pass,^OPEN flat shift slow spread with the derates: 134.1 ps)
	@$(call flat_case,figure,func_slow=func_slow_spread.txt shift_slow=shift_slow_spread.txt,pending_figure,fail,does not give 134.1$$)
	@$(call flat_case,stale,,pending_spread,fail,^FAIL pending: row flat/\*/slow/derated_spread_ps (line 2) covers no miss)
	@$(call flat_case,unparsed_pending,,pending_unparsed,fail,^FAIL pending: unparsed line 1 of)
	@$(call flat_case,parasitics,func_slow=func_slow_flow.txt,pending,fail,^FAIL flat func slow parasitics: flow in)
	@$(call flat_case,missing,func_typical=func_typical_missing.txt,pending,fail,^FAIL flat func typical setup to outputs: no output_setup_ps in)
	@$(call flat_case,unparsed,func_typical=func_typical_unparsed.txt,pending,fail,^FAIL flat func typical report: unparsed line 10 of)
	@$(call flat_case,absent,shift_typical=absent.txt,pending,fail,^FAIL flat shift typical report: cannot read)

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
handoff_work := build/handoff-work
handoff_modes := func shift
handoff_names = $(addprefix mdet_$(1),.gds .lef _SS.lib _TT.lib _FF.lib .v .spef)
handoff_sources = build/$(1)/final.gds $($(1)_view_files) $(scan_dir)/mdet_$(1).v $($(1)_results)/6_final.spef
handoff_inputs = build/$(1)/final.gds $($(1)_view_files) $(scan_dir)/mdet_$(1).v $($(1)_results)/6_final.odb \
	$(foreach mode,$(handoff_modes),flow/constraints/mdet_$(1)_$(mode).sdc) flow/scripts/handoff_sdc.tcl \
	$(handoff_dir)/$(1)/mdet_$(1)_chains.txt

# scan chains of each level, in shift order, for pattern generation
# They are written from the netlist that the hand-off delivers, the top's with the tile's chains, into the hand-off
# folder, where the scan check reads them back, so collect_handoff keeps them when it clears that folder.
TILE_SCAN_DESCRIPTION ?= $(handoff_dir)/tile/mdet_tile_chains.txt
TOP_SCAN_DESCRIPTION ?= $(handoff_dir)/top/mdet_top_chains.txt

$(handoff_dir)/tile/mdet_tile_chains.txt: $(scan_dir)/cells.v $(scan_dir)/mdet_tile.v $(scan_script)
	mkdir -p $(@D)
	$(PYTHON) $(scan_script) describe --top mdet_tile --netlist $(scan_dir)/mdet_tile.v $(addprefix --model ,$(scan_tile_models)) \
		--out $@ > $(scan_dir)/mdet_tile_chains.log 2>&1 || { cat $(scan_dir)/mdet_tile_chains.log; exit 1; }
	tail -1 $(scan_dir)/mdet_tile_chains.log

$(handoff_dir)/top/mdet_top_chains.txt: $(scan_dir)/cells.v $(scan_dir)/mdet_top.v $(scan_dir)/mdet_tile.v $(scan_script) \
		$(handoff_dir)/tile/mdet_tile_chains.txt
	mkdir -p $(@D)
	$(PYTHON) $(scan_script) describe --top mdet_top --netlist $(scan_dir)/mdet_top.v --tile-netlist $(scan_dir)/mdet_tile.v \
		--tile-description $(handoff_dir)/tile/mdet_tile_chains.txt $(addprefix --model ,$(scan_top_models)) \
		--out $@ > $(scan_dir)/mdet_top_chains.log 2>&1 || { cat $(scan_dir)/mdet_top_chains.log; exit 1; }
	tail -1 $(scan_dir)/mdet_top_chains.log

scan-tile scan-selftest: $(TILE_SCAN_DESCRIPTION)
scan-top: $(TILE_SCAN_DESCRIPTION) $(TOP_SCAN_DESCRIPTION)

# stand-alone constraints of each mode
# They are written from the flow's in one session with all three corners, so that every port delay counts from one
# register near the mean clock arrival at each corner. At each of HANDOFF_CORNERS the flow's constraints, timed with
# the flow's files as sign-off times them, are then compared with the written ones, read in a fresh session with the
# delivered files alone. The flow's constraints take the register nearest the mean at the one corner timed, the
# written ones a register near it at all three, so port paths differ by that register's distance from each corner's
# mean: up to 1.40 ps on route-14 and 4.81 ps on route-15, in the top's shift mode at FF.
HANDOFF_CORNERS ?= SS FF
HANDOFF_TOLERANCE ?= 5
HANDOFF_THREADS ?= 2

# libraries that the flow reads at a corner: $(call flow_libs,LEVEL,SLOW|TYPICAL|FAST)
# make is named plainly, because make -n runs every line that names $(MAKE).
flow_libs = $(shell make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) print-$(2)_LIB_FILES | sed -n 's/^$(2)_LIB_FILES: //p')

# one session of the script: $(call handoff_session,LEVEL,STEP,CORNERS,SDC,OUTPUT,LOG,FILES)
# FILES is flow (the flow's netlist, parasitics, libraries and abstracts, in OpenROAD) or delivered (the hand-off
# folder's netlist and parasitics with the delivered tile views, in OpenSTA).
handoff_session = DESIGN_NAME=mdet_$(1) HANDOFF_STEP=$(2) HANDOFF_CORNERS="$(3)" HANDOFF_SDC=$(4) HANDOFF_OUTPUT=$(5) \
	HANDOFF_LIBS_SS="$$$(7)_SS" HANDOFF_LIBS_TT="$$$(7)_TT" HANDOFF_LIBS_FF="$$$(7)_FF" \
	$(if $(filter flow,$(7)),HANDOFF_NETLIST=$(scan_dir)/mdet_$(1).v HANDOFF_SPEF=$($(1)_results)/6_final.spef \
		HANDOFF_LEFS="$(platform_lef)/asap7_tech_1x_201209.lef $($(1)_lefs)" openroad,HANDOFF_NETLIST=$(handoff_dir)/$(1)/mdet_$(1).v \
		HANDOFF_SPEF=$(handoff_dir)/$(1)/mdet_$(1).spef sta) \
	-no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/scripts/handoff_sdc.tcl > $(6) 2>&1 \
	|| { grep -h '^HANDOFF FAIL' $(6) || tail -5 $(6); exit 1; }

# files of a level with the netlist check of its scan chains, its constraints and their timing, then the list of
# what was written
define collect_handoff
find $(handoff_dir)/$(1) -mindepth 1 -not -name mdet_$(1)_chains.txt -delete
rm -rf $(handoff_work)/$(1)
mkdir -p $(handoff_work)/$(1)
@sources=($(call handoff_sources,$(1))); names=($(call handoff_names,$(1))); missing=0; \
if [ $${#sources[@]} -ne $${#names[@]} ]; then echo "FAIL handoff $(1): $${#sources[@]} sources for $${#names[@]} files"; exit 1; fi; \
for i in $${!names[@]}; do \
	if [ -s $${sources[$$i]} ]; then \
		cp $${sources[$$i]} $(handoff_dir)/$(1)/$${names[$$i]}; \
	else \
		echo "FAIL handoff $(1): $${sources[$$i]} is missing or empty"; missing=1; \
	fi; \
done; \
exit $$missing
@written=$$(sed -n 's/^netlist mdet_$(1)\.v sha256 //p' $(handoff_dir)/$(1)/mdet_$(1)_chains.txt); \
delivered=$$(sha256sum < $(handoff_dir)/$(1)/mdet_$(1).v | cut -d' ' -f1); \
if [ "$$written" != "$$delivered" ]; then echo "FAIL handoff $(1): scan chains not written from the delivered netlist"; exit 1; fi
@flow_SS='$(call flow_libs,$(1),SLOW)'; flow_TT='$(call flow_libs,$(1),TYPICAL)'; flow_FF='$(call flow_libs,$(1),FAST)'; \
if [ -z "$$flow_SS" ] || [ -z "$$flow_TT" ] || [ -z "$$flow_FF" ]; then echo "FAIL handoff $(1): no libraries from the flow"; exit 1; fi; \
for corner in SS TT FF; do \
	libs=flow_$$corner; declare delivered_$$corner="$${!libs//$(subst /,\/,$(CURDIR)/$(tile_views)/)/$(CURDIR)/$(handoff_dir)/tile/}"; \
done; \
for mode in $(handoff_modes); do \
	sdc=$(handoff_dir)/$(1)/mdet_$(1)_$$mode.sdc; \
	$(call handoff_session,$(1),write,SS TT FF,flow/constraints/mdet_$(1)_$$mode.sdc,$$sdc,$(handoff_work)/$(1)/$$mode.log,flow); \
	for corner in $(HANDOFF_CORNERS); do \
		report=$(handoff_work)/$(1)/$${mode}_$$corner; \
		$(call handoff_session,$(1),time,$$corner,flow/constraints/mdet_$(1)_$$mode.sdc,$$report.flow.txt,$$report.flow.log,flow); \
		HANDOFF_REFERENCE=$$report.flow.txt HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
		$(call handoff_session,$(1),time,$$corner,$$sdc,$$report.txt,$$report.log,delivered); \
		grep -h '^HANDOFF PASS' $$report.log; \
	done; \
done
@missing=0; \
for name in $(call handoff_names,$(1)) $(foreach mode,$(handoff_modes),mdet_$(1)_$(mode).sdc) mdet_$(1)_chains.txt; do \
	file=$(handoff_dir)/$(1)/$$name; \
	if [ -s $$file ]; then printf '%12d  %s\n' $$(stat -c %s $$file) $$file; else echo "FAIL handoff $(1): no $$file" >&2; missing=1; fi; \
done > $(handoff_work)/$(1)/files.txt; \
[ $$missing -eq 0 ] && mv $(handoff_work)/$(1)/files.txt $(handoff_dir)/$(1)/files.txt
endef

# The top is timed with the delivered tile views, so the tile's files come first.
$(handoff_dir)/tile/files.txt: $(call handoff_inputs,tile)
	$(call collect_handoff,tile)

$(handoff_dir)/top/files.txt: $(call handoff_inputs,top) $(handoff_dir)/tile/files.txt
	$(call collect_handoff,top)

.PHONY: handoff handoff-tile handoff-top
handoff: handoff-tile handoff-top

handoff-tile handoff-top: handoff-%: $(handoff_dir)/%/files.txt
	@cat $<

# leakage of each level at SS, TT and FF, and the clock arrival at the tile pins, one corner a session
corner_dir := build/corners
corner_runs := $(foreach level,tile top,$(foreach corner,SS TT FF,$(level)_$(corner)))
corner_lib_name = $(if $(filter SS,$(1)),SLOW,$(if $(filter TT,$(1)),TYPICAL,FAST))

$(corner_dir)/%.txt: $$(scan_dir)/mdet_$$(firstword $$(subst _, ,$$*)).v flow/scripts/corner_report.tcl
	mkdir -p $(@D)
	level=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	CORNER_NAME=$$corner DESIGN=mdet_$$level NETLIST=$(scan_dir)/mdet_$$level.v CORNER_REPORT=$@ \
	SPEF=build/$$level/results/asap7/mdet_$$level/base/6_final.spef MODE_SDC_FILE=flow/constraints/mdet_$${level}_func.sdc \
	LIBERTY_FILES="$(call flow_libs,$(firstword $(subst _, ,$*)),$(call corner_lib_name,$(lastword $(subst _, ,$*))))" \
	sta -no_init -no_splash -exit -threads 2 flow/scripts/corner_report.tcl > $(@:.txt=.log) 2>&1 \
		|| { grep -E 'CORNER FAIL|Error' $(@:.txt=.log); tail -5 $(@:.txt=.log); rm -f $@; exit 1; }
	cat $@

.PHONY: corner-reports
corner-reports: $(addprefix $(corner_dir)/,$(addsuffix .txt,$(corner_runs)))

# hold buffers of each routed level by the endpoint class they delay
.PHONY: hold-report
hold-report: $(tile_results)/6_final.odb $(top_results)/6_final.odb flow/scripts/hold_report.tcl
	$(call orfs_run,tile,hold_report.tcl,hold_report,HOLD_REPORT=$(CURDIR)/build/tile/hold_classes.txt)
	$(call orfs_run,top,hold_report.tcl,hold_report,HOLD_REPORT=$(CURDIR)/build/top/hold_classes.txt)
	cat build/tile/hold_classes.txt build/top/hold_classes.txt

# power at TT by group, from sign-off's whole runs, and leakage by threshold flavour and group at each corner
# Nothing here names a stage of the flow as a prerequisite, so that no stage is rebuilt. The leakage sessions run
# every time, on the routed netlists as they stand, and every missing input fails.
power_dir := build/power
power_signoff := build/signoff
power_leakage := $(addprefix $(power_dir)/leakage/,$(addsuffix .tsv,$(corner_runs)))

$(power_leakage): $(power_dir)/leakage/%.tsv: FORCE
	mkdir -p $(@D)
	rm -f $@
	level=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	CORNER_NAME=$$corner DESIGN=mdet_$$level NETLIST=$(scan_dir)/mdet_$$level.v \
	CORNER_REPORT=$(@:.tsv=.txt) CORNER_INSTANCES=$@ \
	SPEF=build/$$level/results/asap7/mdet_$$level/base/6_final.spef MODE_SDC_FILE=flow/constraints/mdet_$${level}_func.sdc \
	LIBERTY_FILES="$(call flow_libs,$(firstword $(subst _, ,$*)),$(call corner_lib_name,$(lastword $(subst _, ,$*))))" \
	sta -no_init -no_splash -exit -threads 1 flow/scripts/corner_report.tcl > $(@:.tsv=.log) 2>&1 \
		|| { grep -E 'CORNER FAIL|Error' $(@:.tsv=.log); tail -5 $(@:.tsv=.log); rm -f $@; exit 1; }

# one level's report: $(call power_report,LEVEL,OPTIONS)
power_report = $(PYTHON) scripts/power_groups.py --level $(1) --def build/$(1)/final.def $(addprefix --lef ,$($(1)_lefs)) \
	--power $(power_signoff)/mdet_$(1)/power/instances.tsv --signoff-report $(power_signoff)/mdet_$(1)/report.json \
	--config signoff/mdet_$(1).toml --record runs/signoff.csv \
	$(foreach corner,SS TT FF,--leakage $(corner)=$(power_dir)/leakage/$(1)_$(corner).tsv) \
	--json $(power_dir)/$(1).json $(2) > $(power_dir)/$(1).txt; status=$$?; cat $(power_dir)/$(1).txt; exit $$status

# The top's report adds the sixteen tiles from the tile's summary, so the tile comes first.
.PHONY: power-groups
power-groups: $(power_leakage)
	$(call power_report,tile,)
	$(call power_report,top,--tile-json $(power_dir)/tile.json)

# whole sign-off runs, which pass on SIGNOFF PASS alone
# Each run keeps build/signoff/NAME, where the top's run finds the tile's, and renews runs/signoff.csv.
# SIGNOFF_RELEASE=1 makes the runs release runs, under which an open item fails. The command compares a release
# run's figures with the record, so such a run writes none.
# A release run writes to build/signoff-release/NAME, so that it can run beside the recording run of the same build,
# whose folder the top's runs read for the tile. SIGNOFF_CHECKS is the count of checks that a run makes at once.
SIGNOFF_RELEASE ?=
SIGNOFF_CHECKS ?= 4
signoff_out = build/$(if $(SIGNOFF_RELEASE),signoff-release,signoff)
signoff_run = mkdir -p $(signoff_out); \
	$(SIGNOFF) run signoff/$(1).toml $(if $(SIGNOFF_RELEASE),--release --out $(signoff_out)/$(1),--record) -j $(SIGNOFF_CHECKS) 2>&1 \
	  | tee $(signoff_out)/$(1).log; \
	grep -q '^SIGNOFF PASS' $(signoff_out)/$(1).log

.PHONY: signoff-tile signoff-top
signoff-tile: final-tile
	$(call signoff_run,mdet_tile)

signoff-top: final-top
	$(call signoff_run,mdet_top)

# Sign-off from a clean checkout, outside CI: both levels to GDS with their views, both whole runs and the checks
# that the command does not make. The steps run side by side in SIGNOFF_JOBS slots of make, each once the steps
# whose files it reads have ended. Every step runs even after a failure, and the target fails if any step did.
# Each tool keeps its own thread count: the router PNR_THREADS, sign-off SIGNOFF_CHECKS checks at once, timing sessions
# 1 to 4.
SIGNOFF_JOBS ?= 4
signoff_steps := final-tile views-tile final-top views-top handoff signoff-tile signoff-top flat-timing corner-reports power-groups \
	check-floorplan check-routed scan latency fourstate resets formal
signoff_logs := build/signoff/steps

# steps that each step waits for
# Steps that share a generated file wait for the one that writes it first: the hand-off writes the scan netlists and
# chain descriptions that the corner reports and the scan check read. Flat timing reads sign-off's extraction.
signoff_after_views-tile := final-tile
signoff_after_final-top := views-tile
signoff_after_views-top := final-top
signoff_after_signoff-tile := views-tile
signoff_after_signoff-top := final-top signoff-tile
signoff_after_handoff := views-top
signoff_after_corner-reports := handoff
signoff_after_scan := handoff
signoff_after_check-floorplan := final-top
signoff_after_check-routed := final-top
signoff_after_flat-timing := signoff-top
signoff_after_power-groups := signoff-top

# Flat timing holds both levels' netlists and parasitics in each session, about 9 GB, so two run at a time.
signoff_jobs_flat-timing := -j 2

# one step: its log, and a line in the summary with its result, its start and its length in seconds
$(signoff_logs)/%.done: $$(addprefix $(signoff_logs)/,$$(addsuffix .done,$$(signoff_after_$$*)))
	@start=$$(date +%s); echo "$*, log in $(signoff_logs)/$*.log"; \
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(signoff_jobs_$*) $* > $(signoff_logs)/$*.log 2>&1; then \
	  result=PASS; else result=FAIL; fi; \
	verdict=$$(grep -h '^SIGNOFF ' $(signoff_logs)/$*.log | tail -1 | cut -d: -f1); \
	echo "$$result $* ($$(( $$(date +%s) - start )) s, from +$$(( start - $$(cat $(signoff_logs)/start) )) s)$${verdict:+, $$verdict}" \
	  >> $(signoff_logs)/summary.txt; \
	echo $$result > $@

.PHONY: signoff signoff-steps
signoff-steps: $(addprefix $(signoff_logs)/,$(addsuffix .done,$(signoff_steps)))

signoff:
	@rm -rf $(signoff_logs); mkdir -p $(signoff_logs); date +%s > $(signoff_logs)/start
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps
	@echo "all steps in $$(( $$(date +%s) - $$(cat $(signoff_logs)/start) )) s, $(SIGNOFF_JOBS) slots" >> $(signoff_logs)/summary.txt
	@cat $(signoff_logs)/summary.txt; \
	! grep -q '^FAIL' $(signoff_logs)/summary.txt

# CI runs the flow of both levels to GDS and holds it to the floorplan, routing, scan and constraint targets.
CI_FLOW_STEPS = latency fourstate resets formal place-tile final-tile views-tile place-top check-floorplan final-top check-routed \
	check-routed-selftest check-flat-selftest scan scan-selftest early-tile early-top
CI_EARLY_STEPS =
