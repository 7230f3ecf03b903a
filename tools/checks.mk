# checks that the sign-off command does not make

CHECKS_DIR ?= build/checks
CHECKS_SEED ?= 1
CHECKS_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
checks_models := $(wildcard tb/models/*.sv)

# latency from symbol SRAM read to LLR SRAM write, with two lanes and with one
.PHONY: latency
latency:
	bash tests/latency/run.sh $(CHECKS_DIR)/latency

# four-state simulation from unknown state, both resets at their minimum lengths
fourstate_dir := $(CHECKS_DIR)/fourstate

.PHONY: fourstate
fourstate:
	@test -n "$(CHECKS_RTL)" || { echo "FAIL fourstate: no RTL files"; exit 1; }
	rm -rf $(fourstate_dir)
	mkdir -p $(fourstate_dir)
	printf '%s\n' $(CHECKS_RTL) $(checks_models) tests/fourstate/fourstate_tb.sv > $(fourstate_dir)/files.f
	poppy sim -f $(fourstate_dir)/files.f --top mdet_fourstate_tb --seed $(CHECKS_SEED) \
		--threads 4 --build-threads 4 > $(fourstate_dir)/sim.log 2>&1; \
	status=$$?; \
	grep -E -A1 '^(ERROR|four-state|FOURSTATE)' $(fourstate_dir)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^FOURSTATE PASS' $(fourstate_dir)/sim.log; then \
	  echo "FAIL fourstate: exit $$status, see $(fourstate_dir)/sim.log"; exit 1; \
	fi

# scan shift through every chain of the layout netlists
# The netlists are written from the final routed databases.
scan_dir := $(CHECKS_DIR)/scan
TILE_SCAN_NETLIST ?= $(scan_dir)/mdet_tile.v
TOP_SCAN_NETLIST ?= $(scan_dir)/mdet_top.v
scan_libs := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
scan_tile_models := $(scan_dir)/cells.v tb/models/icg_cell.sv
scan_top_models := $(scan_tile_models) $(addprefix tb/models/,fakeram_256x64.sv fakeram_256x128.sv fakeram7_64x256.sv)
scan_script := tests/scan/chains.py
SCAN_TIMEOUT ?= 600
SCAN_THREADS ?= 4

# gatesyn writes no model for a clock gate, so the ICG model comes from tb/models
$(scan_dir)/cells.v: tools/checks.mk
	@test -n "$(scan_libs)" || { echo "FAIL scan: no Liberty files under $(FLOW_HOME)"; exit 1; }
	mkdir -p $(@D)
	gatesyn models $(addprefix --lib ,$(scan_libs)) -o $@ > $(scan_dir)/cells.log 2>&1 || { cat $(scan_dir)/cells.log; exit 1; }

# netlist of a level's database: $(call scan_netlist,LEVEL)
scan_netlist = $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/tests/scan/write_netlist.tcl RUN_LOG_NAME_STEM=scan_netlist \
	ODB_FILE=$(CURDIR)/$< NETLIST_FILE=$(CURDIR)/$@) > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }

$(scan_dir)/mdet_tile.v: $(tile_results)/6_final.odb tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	$(call scan_netlist,tile)

$(scan_dir)/mdet_top.v: $(top_results)/6_final.odb tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	$(call scan_netlist,top)

# trace and shift of one netlist: $(call scan_check,NAME,TOP,NETLIST,MODELS,OPTIONS)
scan_check = \
	work=$(scan_dir)/$(1); rm -rf $$work; mkdir -p $$work; start=$$(date +%s); \
	python3 $(scan_script) trace --top $(2) --netlist $(3) $(addprefix --model ,$(4)) $(5) \
		--testbench $$work/scan_shift_tb.sv --files $$work/files.f > $$work/trace.log 2>&1; \
	traced=$$?; \
	grep -E '^(FAIL|TRACE|plain|tile chain|description|tile description)' $$work/trace.log; \
	middle=$$(date +%s); shifted=1; \
	if [ -s $$work/files.f ]; then \
		timeout $(SCAN_TIMEOUT) poppy sim -f $$work/files.f --top scan_shift_tb --seed $(CHECKS_SEED) --timescale 1ns/1ps \
			--threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) > $$work/sim.log 2>&1; \
		shifted=$$?; \
		grep -E '^(PASS|FAIL|SHIFT|chain [0-9]+: cycle)' $$work/sim.log || tail -20 $$work/sim.log; \
		grep -q '^SHIFT PASS' $$work/sim.log || shifted=1; \
	fi; \
	times="trace $$(( middle - start )) s, shift $$(( $$(date +%s) - middle )) s"; \
	if [ $$traced -ne 0 ] || [ $$shifted -ne 0 ]; then \
		echo "FAIL scan $(1): trace exit $$traced, shift exit $$shifted ($$times), see $$work"; exit 1; \
	fi; \
	echo "PASS scan $(1) ($$times)"

.PHONY: scan scan-tile scan-top scan-selftest
scan: scan-tile scan-top

# The chain descriptions are the hand-off's, and the Makefile adds them to the prerequisites.
scan-tile: $(scan_dir)/cells.v $(TILE_SCAN_NETLIST)
	@$(call scan_check,tile,mdet_tile,$(TILE_SCAN_NETLIST),$(scan_tile_models),--description $(TILE_SCAN_DESCRIPTION))

scan-top: $(scan_dir)/cells.v $(TILE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@$(call scan_check,top,mdet_top,$(TOP_SCAN_NETLIST),$(scan_top_models),--tile-netlist $(TILE_SCAN_NETLIST) \
		--description $(TOP_SCAN_DESCRIPTION) --tile-description $(TILE_SCAN_DESCRIPTION))

# The check must pass a tile copy whose scan ports are gated by scan_en, as the top's are, and fail a tile copy in which
# one shift input skips a flop (found by the trace) or one scan enable is tied low (found by the shift). With the
# tile's own netlist it must fail a description in which two flops trade places, and a description that is missing.
selftest_dir := $(scan_dir)/selftest

# one case: $(call scan_case,NAME,TOP,NETLIST,MODELS,OPTIONS,FAILURE), where an empty FAILURE expects a pass
scan_case = \
	( $(call scan_check,selftest/$(1),$(2),$(3),$(4),$(5)) ) > $(selftest_dir)/$(1).log 2>&1; status=$$?; \
	if [ -z '$(6)' ] && [ $$status -eq 0 ]; then \
		echo "PASS scan-selftest $(1): $$(tail -1 $(selftest_dir)/$(1).log)"; \
	elif [ -n '$(6)' ] && [ $$status -ne 0 ] && grep -q '$(6)' $(selftest_dir)/$(1).log; then \
		echo "PASS scan-selftest $(1): $$(grep -m1 '$(6)' $(selftest_dir)/$(1).log)"; \
	else \
		cat $(selftest_dir)/$(1).log; echo "FAIL scan-selftest $(1): exit $$status"; exit 1; \
	fi

scan-selftest: $(scan_dir)/cells.v $(TILE_SCAN_NETLIST)
	@rm -rf $(selftest_dir)
	@mkdir -p $(selftest_dir)
	@for change in gate si se; do \
		python3 $(scan_script) copy --change $$change --netlist $(TILE_SCAN_NETLIST) \
			$(addprefix --model ,$(scan_tile_models)) --out $(selftest_dir)/tile_$$change.v || exit 1; \
	done
	@python3 $(scan_script) describe --top mdet_tile --netlist $(selftest_dir)/tile_gate.v $(addprefix --model ,$(scan_tile_models)) \
		--out $(selftest_dir)/tile_gate_chains.txt > $(selftest_dir)/tile_gate_chains.log 2>&1 \
		|| { cat $(selftest_dir)/tile_gate_chains.log; exit 1; }
	@python3 $(scan_script) copy --change swap --description $(TILE_SCAN_DESCRIPTION) --out $(selftest_dir)/tile_swap_chains.txt
	@$(call scan_case,tile_gate,mdet_tile,$(selftest_dir)/tile_gate.v,$(scan_tile_models),--description $(selftest_dir)/tile_gate_chains.txt)
	@$(call scan_case,tile_si,mdet_tile,$(selftest_dir)/tile_si.v,$(scan_tile_models),--description $(TILE_SCAN_DESCRIPTION),^FAIL 1 scan flops on no chain)
	@$(call scan_case,tile_se,mdet_tile,$(selftest_dir)/tile_se.v,$(scan_tile_models),--description $(TILE_SCAN_DESCRIPTION),^FAIL chain 1: .* bits wrong)
	@$(call scan_case,tile_swap,mdet_tile,$(TILE_SCAN_NETLIST),$(scan_tile_models),--description $(selftest_dir)/tile_swap_chains.txt,^FAIL chain 1: element)
	@$(call scan_case,tile_missing,mdet_tile,$(TILE_SCAN_NETLIST),$(scan_tile_models),--description $(selftest_dir)/absent_chains.txt,^FAIL description: .*no such file)

# reset runs of tests/reset, each as name:seed:plusargs
# A run named min_* starts the design from a two-state random state drawn with its seed.
resets_dir := $(CHECKS_DIR)/resets
RESETS_TIMEOUT ?= 120
resets_runs := \
	core_mid:1:+run=core_mid \
	cfg_mid:1:+run=cfg_mid \
	first_cycle:1:+run=first_cycle \
	sweep_shift:1:+run=sweep_shift \
	sweep_counters:1:+run=sweep_counters \
	orders:1:+run=orders \
	min_both_1:1:+run=minimum,+core_start=0,+cfg_start=0 \
	min_both_2:4:+run=minimum,+core_start=3,+cfg_start=1 \
	min_both_3:5:+run=minimum,+core_start=1,+cfg_start=5 \
	min_both_4:12:+run=minimum,+core_start=0,+cfg_start=0 \
	min_both_5:13:+run=minimum,+core_start=0,+cfg_start=0 \
	min_core_1:2:+run=minimum,+core_start=21,+cfg_start=0 \
	min_core_2:8:+run=minimum,+core_start=21,+cfg_start=0 \
	min_cfg_1:3:+run=minimum,+core_start=0,+cfg_start=31 \
	min_cfg_2:6:+run=minimum,+core_start=0,+cfg_start=31

.PHONY: resets
resets:
	@test -n "$(CHECKS_RTL)" || { echo "FAIL resets: no RTL files"; exit 1; }
	@rm -rf $(resets_dir)
	@mkdir -p $(resets_dir)
	@printf '%s\n' $(CHECKS_RTL) $(checks_models) tests/reset/reset_tb.sv > $(resets_dir)/files.f
	@passed=0; failed=0; \
	for entry in $(resets_runs); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; seed=$${rest%%:*}; plusargs=$${rest#*:}; \
	  random=; case $$name in min_*) random="--two-state=random:$$seed --two-state-module mdet_top";; esac; \
	  start=$$(date +%s); \
	  timeout $(RESETS_TIMEOUT) poppy sim -f $(resets_dir)/files.f --top mdet_reset_tb --seed $$seed \
	    --threads 3 --build-threads 3 $$random $${plusargs//,/ } +pool=tests/cases/reset \
	    > $(resets_dir)/$$name.log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -q "^PASS resets " $(resets_dir)/$$name.log; then \
	    passed=$$((passed + 1)); echo "PASS resets $$name ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL resets $$name: exit $$status ($$seconds s), see $(resets_dir)/$$name.log"; \
	    grep -E "^RESETS FAIL|^ERROR|^FAIL" $(resets_dir)/$$name.log | head -5 | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "resets: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
