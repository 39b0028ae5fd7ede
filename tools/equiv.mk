# Equivalence of the layout's last netlist with the RTL, in eqcheck: make equiv REV=base|final
# make equiv-faults plants a fault in a copy of each netlist and passes only if both are refused.

REV ?= base
FLOW_HOME ?= /opt/orfs/flow
SOURCE_ROOT ?= .
DESIGN_JSON ?= designs/srv6_gateway-$(REV).json
NETLIST_RESULTS ?= build/flow/$(REV)/results/asap7/srv6_gateway/$(REV)
NETLIST_STAGES ?= 3_place 4_cts 5_route 6_final
# The last stage in a row of databases, each no older than the one before, so that a rerun that stopped
# early leaves the older later stages out.
ifndef NETLIST_STAGE
NETLIST_STAGE := $(shell previous=; for stage in $(NETLIST_STAGES); do database=$(NETLIST_RESULTS)/$$stage.odb; \
	test -f $$database || break; test -z "$$previous" || test ! $$database -ot $$previous || break; \
	previous=$$database; echo $$stage; done | tail -n 1)
endif

EQUIV_DIR = build/equiv/$(REV)
EQUIV_THREADS = 4
EQUIV_BUDGET_S ?= 900
EQUIV_DB = $(NETLIST_RESULTS)/$(NETLIST_STAGE).odb
EQUIV_SYNTH_NETLIST = $(NETLIST_RESULTS)/1_2_yosys.v
EQUIV_PLATFORM = $(FLOW_HOME)/platforms/asap7

EQUIV_JSON_LIST = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(DESIGN_JSON) $(1))
EQUIV_RTL = $(addprefix $(SOURCE_ROOT)/,$(call EQUIV_JSON_LIST,files))
EQUIV_DEFINES = $(addprefix -D ,$(call EQUIV_JSON_LIST,defines))

# Every flavour at one corner, since the proof reads only the cells' functions, and the SRAMs last
EQUIV_LIBS = $(foreach flavour,LVT RVT SLVT, \
	$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz)) \
	$(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
	$(EQUIV_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(EQUIV_PLATFORM)/lib/NLDM/fakeram_256x128.lib
EQUIV_COMMA = ,
EQUIV_EMPTY =
EQUIV_SPACE = $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_LIB_LIST = [$(subst '$(EQUIV_SPACE)','$(EQUIV_COMMA)$(EQUIV_SPACE)',$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]

.PHONY: equiv equiv-inputs equiv-faults

# eqcheck refuses inputs in its working folder and paths through a link (build/ is one), so every input
# lies in in/ below the real folder. The scan outputs, which the RTL ties low, leave every side.
# Synthesis runs once more for its stages, which guide the proof against the RTL.
equiv-inputs:
	@test -f "$(EQUIV_DB)" || (echo "equiv: no layout database for $(REV) under $(NETLIST_RESULTS)"; false)
	@test -f "$(EQUIV_SYNTH_NETLIST)" || (echo "equiv: no synthesized netlist $(EQUIV_SYNTH_NETLIST)"; false)
	rm -rf $(EQUIV_DIR)/in
	mkdir -p $(EQUIV_DIR)/in
	DESIGN_DB=$(EQUIV_DB) NETLIST_FILE=$(EQUIV_DIR)/srv6_gateway-$(NETLIST_STAGE).v laypnr -exit scripts/write_netlist.tcl \
		> $(EQUIV_DIR)/write_netlist.log 2>&1 || (tail -5 $(EQUIV_DIR)/write_netlist.log; false)
	python3 scripts/drop_outputs.py $(EQUIV_DIR)/srv6_gateway-$(NETLIST_STAGE).v $(EQUIV_DIR)/in/layout.v \
		--top srv6_gateway --port scan_out
	python3 scripts/drop_outputs.py $(EQUIV_SYNTH_NETLIST) $(EQUIV_DIR)/in/synth.v --top srv6_gateway --port scan_out
	gatesyn ref --top srv6_gateway $(EQUIV_DEFINES) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) \
		> $(EQUIV_DIR)/ref.log 2>&1 || (tail -5 $(EQUIV_DIR)/ref.log; false)
	gatesyn tools/equiv_stages.tcl $(DESIGN_JSON) $(SOURCE_ROOT) $(EQUIV_PLATFORM) $(EQUIV_DIR)/synth $(EQUIV_THREADS) \
		$(EQUIV_DIR)/in/stages > $(EQUIV_DIR)/stages.log 2>&1 || (tail -5 $(EQUIV_DIR)/stages.log; false)
	@cmp -s $(EQUIV_DIR)/synth/srv6_gateway.v $(EQUIV_SYNTH_NETLIST) \
		|| echo "equiv: note, synthesis of the present RTL differs from $(EQUIV_SYNTH_NETLIST), so the layout may be older than the RTL"

# Words: job name, golden, candidate, keys of the claim
define equiv_job
	printf '%s\n' \
		'input_paths:' \
		"  - $(2)" \
		"  - $(3)" \
		'verilog_design1_top: srv6_gateway' \
		'verilog_design2_top: srv6_gateway' \
		"liberty_files: $(EQUIV_LIB_LIST)" \
		$(4) \
		'clock: [core_clk, apb_clk]' \
		'control_rule: off' \
		'constants: {scan_en: 0}' \
		'threads: $(EQUIV_THREADS)' \
		'budget_wall_s: $(EQUIV_BUDGET_S)' \
		'report_json: $(1).json' \
		'log_file: $(1).log' > $(EQUIV_DIR)/$(1).yaml
endef

# RTL against the synthesized netlist. Registers go free (mode settled), because synthesis drops
# constant and equal registers, and the reference's x (x Const in its findings) are don't-cares. Without
# the stages as hints this search had no answer after 13 minutes.
EQUIV_RTL_CLAIM = 'mode: settled' 'golden_x: dont_care' 'coarse_cells: true' "hints: ['in/stages']"

# Synthesized netlist against the layout's, register by register. The layout keeps every register's name
# and clones clock gates per local tree. A direct proof of the routed netlist, with those clones, against
# the RTL had no answer after 13 minutes.
EQUIV_LAYOUT_CLAIM = 'cloned_gates: allow'

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused input or job.
define equiv_run
	cd "$$(realpath $(EQUIV_DIR))" || exit 1; start=$$(date +%s); \
		eqcheck --config $(1).yaml > $(1).out 2>&1; echo $$? > $(1).status; \
		grep -h 'Verdict:' $(1).out | sed 's/^.*\] //'; \
		echo "$(REV) $(1): eqcheck exit $$(cat $(1).status) after $$(( $$(date +%s) - start )) s"
endef

equiv: equiv-inputs
	$(call equiv_job,rtl-synth,['in/ref.v'$(EQUIV_COMMA) 'in/ref.v.boxes'],['in/synth.v'$(EQUIV_COMMA) 'in/ref.v.boxes'],$(EQUIV_RTL_CLAIM))
	$(call equiv_run,rtl-synth)
	$(call equiv_job,synth-layout,['in/synth.v'],['in/layout.v'],$(EQUIV_LAYOUT_CLAIM))
	$(call equiv_run,synth-layout)
	@test "$$(cat $(EQUIV_DIR)/rtl-synth.status)" = 0 -a "$$(cat $(EQUIV_DIR)/synth-layout.status)" = 0 \
		|| (echo "FAIL $(REV) equivalence, see $(EQUIV_DIR)/rtl-synth.out and synth-layout.out"; false)
	@echo "PASS $(REV) equivalence of the RTL, the synthesized netlist and the $(NETLIST_STAGE) netlist"

# The flops that exchange data inputs lead scan chain 0, and the generator names them. A difference
# (exit 1) or no answer (exit 2) counts as caught, a refused job does not.
define equiv_caught
	@case "$$(cat $(EQUIV_DIR)/$(1).status)" in \
		1|2) echo "caught $(1)";; \
		*) echo "FAIL $(REV) equivalence did not refuse $(1), see $(EQUIV_DIR)/$(1).out"; false;; \
	esac
endef

equiv-faults: equiv-inputs
	DESIGN_DB=$(EQUIV_DB) CHAINS_FILE=$(EQUIV_DIR)/chains.txt laypnr -exit scripts/list_scan_chains.tcl \
		> $(EQUIV_DIR)/chains.log 2>&1 || (tail -5 $(EQUIV_DIR)/chains.log; false)
	python3 tests/netlist_faults.py $(EQUIV_DIR)/in/synth.v $(EQUIV_DIR)/chains.txt $(EQUIV_DIR)/in/synth-fault.v \
		--fault data --chain 0 --position 1
	python3 tests/netlist_faults.py $(EQUIV_DIR)/in/layout.v $(EQUIV_DIR)/chains.txt $(EQUIV_DIR)/in/layout-fault.v \
		--fault data --chain 0 --position 1
	$(call equiv_job,rtl-synth-fault,['in/ref.v'$(EQUIV_COMMA) 'in/ref.v.boxes'],['in/synth-fault.v'$(EQUIV_COMMA) 'in/ref.v.boxes'],$(EQUIV_RTL_CLAIM))
	$(call equiv_run,rtl-synth-fault)
	$(call equiv_job,synth-layout-fault,['in/synth.v'],['in/layout-fault.v'],$(EQUIV_LAYOUT_CLAIM))
	$(call equiv_run,synth-layout-fault)
	$(call equiv_caught,rtl-synth-fault)
	$(call equiv_caught,synth-layout-fault)
	@echo "PASS $(REV) equivalence refuses both netlists with two data inputs exchanged"
