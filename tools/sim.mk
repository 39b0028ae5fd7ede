# Testbench runs in Poppy: make sim|sim-verilator|sim-xcheck|sim-xcheck-fault|sim-random REV=base|final [RUN="walker stalls"] [SEED=N]

REV ?= base
SEED ?= 1
BENCH_RUNS = workload walker stalls interlock capture core_reset apb_reset resets registers updates
RUN ?= $(BENCH_RUNS)
SHIFT_RUNS = resets
SHIFT_PLUSARGS = +period_ns=10 +apb_period_ns=10
XCHECK_RUN = core_reset
RANDOM_RUNS ?= core_reset resets workload
CORE_PERIOD_NS = 0.741

BENCH_TOP = srv6_gateway_tb
BENCH_BUILD = build/bench/$(REV)
BENCH_DESIGN_JSON ?= designs/srv6_gateway-$(REV).json
BENCH_RTL = $(if $(wildcard $(BENCH_DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BENCH_DESIGN_JSON)),$(wildcard rtl/*.sv))
BENCH_SOURCES = tb/srv6_gateway_tb.sv
BENCH_MODELS = $(wildcard tb/models/*.v)
REVISION_DEFINE_base =
REVISION_DEFINE_final = +define+SRH_THIRD_TLV
BENCH_PLUSARGS = +period_ns=$(CORE_PERIOD_NS)

.PHONY: sim sim-verilator sim-xcheck sim-xcheck-fault sim-random

$(BENCH_BUILD)/files.f: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MODELS) FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' --timescale 1ns/1ps $(REVISION_DEFINE_$(REV)) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The bench's last line decides (Verilator's own report lines start with '- ' and follow it); a run
# that crashed or timed out has none to give.
define bench_verdict
	@if grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'; then echo "PASS $(REV) $(2)"; \
	else echo "FAIL $(REV) $(2), see $(1)"; grep -m 5 ERROR $(1); false; fi
endef

define poppy_run
	poppy sim -f $(BENCH_BUILD)/files.f --top $(BENCH_TOP) --seed $(SEED) $(3) +test=$(2) $(BENCH_PLUSARGS) \
		> $(BENCH_BUILD)/$(1)-$(2).log 2>&1 || true
	$(call bench_verdict,$(BENCH_BUILD)/$(1)-$(2).log,$(1) $(2))

endef

# four-state; the shift runs put their own periods ahead of the core period, and the first wins
sim: $(BENCH_BUILD)/files.f
	$(foreach run,$(RUN),$(call poppy_run,sim,$(run),))
	$(foreach run,$(filter $(SHIFT_RUNS),$(RUN)),$(call poppy_run,shift,$(run),$(SHIFT_PLUSARGS)))

# A short four-state run, in which the bench fails on any unknown control output after reset
sim-xcheck: $(BENCH_BUILD)/files.f
	$(call poppy_run,xcheck,$(XCHECK_RUN),)

# The same run on a copy of the RTL with a planted fault, which the check must catch: the bench
# has to fail, and on an unknown output.
XCHECK_FAULT_PATCH = tests/cases/xcheck_fault.patch
XCHECK_FAULT_BUILD = build/xcheck-fault/$(REV)
XCHECK_FAULT_LOG = $(XCHECK_FAULT_BUILD)/xcheck-$(XCHECK_RUN).log

sim-xcheck-fault: $(BENCH_BUILD)/files.f
	rm -rf $(XCHECK_FAULT_BUILD)
	mkdir -p $(XCHECK_FAULT_BUILD)
	cp --parents $(BENCH_RTL) $(XCHECK_FAULT_BUILD)/
	patch -s -d $(XCHECK_FAULT_BUILD) -p1 < $(XCHECK_FAULT_PATCH)
	sed 's#^rtl/#$(XCHECK_FAULT_BUILD)/rtl/#' $(BENCH_BUILD)/files.f > $(XCHECK_FAULT_BUILD)/files.f
	poppy sim -f $(XCHECK_FAULT_BUILD)/files.f --top $(BENCH_TOP) --seed $(SEED) +test=$(XCHECK_RUN) $(BENCH_PLUSARGS) \
		> $(XCHECK_FAULT_LOG) 2>&1 || true
	@if grep -v '^- ' $(XCHECK_FAULT_LOG) | tail -n 1 | grep -qx 'BENCH FAIL' \
		&& grep -qE '^ERROR .*(unknown| x while in reset)' $(XCHECK_FAULT_LOG); then \
		echo "PASS $(REV) xcheck-fault: the planted fault fails the four-state check"; \
		grep -m 3 '^ERROR' $(XCHECK_FAULT_LOG); \
	else echo "FAIL $(REV) xcheck-fault: the check did not fail on an unknown output, see $(XCHECK_FAULT_LOG)"; false; fi

# the design from a random start state
sim-random: $(BENCH_BUILD)/files.f
	$(foreach run,$(RANDOM_RUNS),$(call poppy_run,random,$(run),--two-state=random:$(SEED) --two-state-module srv6_gateway))

# Verilator build and runs, from the project root as sign-off runs them
$(BENCH_BUILD)/verilator/$(BENCH_TOP): $(BENCH_BUILD)/files.f $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MODELS)
	poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --top-module $(BENCH_TOP) \
		-Mdir $(BENCH_BUILD)/verilator -o $(BENCH_TOP) -f $(BENCH_BUILD)/files.f > $(BENCH_BUILD)/verilate.log 2>&1 \
		|| (tail -20 $(BENCH_BUILD)/verilate.log; false)

define verilator_run
	$(BENCH_BUILD)/verilator/$(BENCH_TOP) $(3) +test=$(2) $(BENCH_PLUSARGS) > $(BENCH_BUILD)/$(1)-$(2).log 2>&1 || true
	$(call bench_verdict,$(BENCH_BUILD)/$(1)-$(2).log,$(1) $(2))

endef

sim-verilator: $(BENCH_BUILD)/verilator/$(BENCH_TOP)
	$(foreach run,$(RUN),$(call verilator_run,verilator,$(run),))
	$(foreach run,$(filter $(SHIFT_RUNS),$(RUN)),$(call verilator_run,verilator-shift,$(run),$(SHIFT_PLUSARGS)))

FORCE:
