FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TOP_RTL := $(call json_list,design.json)
TILE_RTL := $(call json_list,designs/mdet_tile.json)

# content stamps
# A stage depends on the stamp of its inputs, which is rewritten only when their content changes,
# so that a checkout or a touched file does not redo a stage. The new stamp is written under the shell's process
# number, since the steps of make signoff can renew the same stamp at once.
# $(call stamp,NAME,FILES) is the stamp's path, and its rule is made by $(eval $(call stamp_rule,NAME,FILES)).
stamp = build/stamps/$(1).sha
define stamp_rule
build/stamps/$(1).sha: FORCE
	@mkdir -p build/stamps
	@new=$$@.$$$$$$$$; sha256sum $(2) > $$$$new; cmp -s $$$$new $$@ && rm $$$$new || mv $$$$new $$@
endef

.PHONY: FORCE
FORCE:

tile_synth_inputs := tools/synth.tcl $(TILE_RTL) flow/constraints/mdet_tile_func.sdc
top_synth_inputs := tools/synth.tcl $(TOP_RTL) flow/constraints/mdet_top_func.sdc
$(eval $(call stamp_rule,tile_synth,$(tile_synth_inputs)))
$(eval $(call stamp_rule,top_synth,$(top_synth_inputs)))

# synthesis at the slow corner
build/tile/synth/mdet_tile.v: $(call stamp,tile_synth)
	rm -rf build/tile/synth
	mkdir -p build/tile/synth
	gatesyn tools/synth.tcl tile mdet_tile build/tile/synth flow/constraints/mdet_tile_func.sdc $(TILE_RTL) > build/tile/synth/synth.log 2>&1 || { tail -20 build/tile/synth/synth.log; exit 1; }
	grep "FLOW-040" build/tile/synth/synth.log
	cat build/tile/synth/units.txt

build/top/synth/mdet_top.v: $(call stamp,top_synth)
	rm -rf build/top/synth
	mkdir -p build/top/synth
	gatesyn tools/synth.tcl top mdet_top build/top/synth flow/constraints/mdet_top_func.sdc $(TOP_RTL) > build/top/synth/synth.log 2>&1 || { tail -20 build/top/synth/synth.log; exit 1; }
	grep "FLOW-040" build/top/synth/synth.log
	cat build/top/synth/units.txt

synth-tile: build/tile/synth/mdet_tile.v
synth-top: build/top/synth/mdet_top.v

# equivalence of a level's netlists with its RTL
# The synthesized netlist is proved against the RTL with registers free, since synthesis merges and renames
# registers, and the layout's netlist (NETLIST) against the synthesized one register by register, where the copies
# that the flow makes of each clock gate are allowed. Together the two cover the layout against the RTL.
TILE_NETLIST ?= build/tile/synth/mdet_tile.v
TOP_NETLIST ?= build/top/synth/mdet_top.v

# one proof: $(call equiv_run,KIND,LEVEL,NETLIST,WORK,RTL)
equiv_run = tclsh tools/eqcheck/job.tcl $(1) $(2) $(3) build/$(2)/synth $(4) $(5) > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }; \
	cd "$$(realpath $(4))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status

equiv-tile: build/tile/synth/mdet_tile.v $(TILE_NETLIST)
	$(call equiv_run,rtl,tile,build/tile/synth/mdet_tile.v,build/tile/eqcheck,$(TILE_RTL))
	$(call equiv_run,layout,tile,$(TILE_NETLIST),build/tile/eqcheck-layout,$(TILE_RTL))

equiv-top: build/top/synth/mdet_top.v $(TOP_NETLIST)
	$(call equiv_run,rtl,top,build/top/synth/mdet_top.v,build/top/eqcheck,$(TOP_RTL))
	$(call equiv_run,layout,top,$(TOP_NETLIST),build/top/eqcheck-layout,$(TOP_RTL))

# sign-off checks that need only the sources
SIGNOFF_SOURCE_CHECKS ?= lock,design,bench,mutants,coverage

signoff-rtl-tile:
	signoff run signoff/mdet_tile.toml --only $(SIGNOFF_SOURCE_CHECKS) -j 4 --out build/ci/signoff-tile

signoff-rtl-top:
	signoff run signoff/mdet_top.toml --only $(SIGNOFF_SOURCE_CHECKS) -j 4 --out build/ci/signoff-top

# constraints and taps on the synthesized netlists, until the flow gives a placed DEF
early-synth-tile: build/tile/synth/mdet_tile.v
	signoff run signoff/mdet_tile.toml --early build/tile/synth/mdet_tile.v -j 4 --out build/ci/early-tile

early-synth-top: build/top/synth/mdet_top.v
	signoff run signoff/mdet_top.toml --early build/top/synth/mdet_top.v -j 4 --out build/ci/early-top

# continuous integration
# The physical flow adds its steps (place-tile, place-top, floorplan-check) to CI_FLOW_STEPS, and its early checks on the placed DEF replace CI_EARLY_STEPS.
CI_FLOW_STEPS ?=
CI_EARLY_STEPS ?= early-synth-tile early-synth-top
CI_STEPS = signoff-rtl-tile signoff-rtl-top synth-tile synth-top $(CI_FLOW_STEPS) $(CI_EARLY_STEPS) equiv-tile equiv-top

ci:
	@mkdir -p build/ci; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; tail -25 build/ci/$$step.log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: synth-tile synth-top equiv-tile equiv-top signoff-rtl-tile signoff-rtl-top early-synth-tile early-synth-top ci
