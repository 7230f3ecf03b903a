# checks at RTL that the sign-off command does not make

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
