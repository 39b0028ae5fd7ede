# Scan shift through every chain of the latest layout database, in Poppy: make scan-shift REV=base|final
# make scan-shift-faults plants faults in copies of the netlist and database, and passes only if each is caught.

REV ?= base
FLOW_HOME ?= /opt/orfs/flow
NETLIST_RESULTS ?= build/flow/$(REV)/results/asap7/srv6_gateway/$(REV)
NETLIST_STAGES ?= 3_place 4_cts 5_route 6_final
# The last stage in a row of databases, each no older than the one before, so that a rerun that stopped
# early leaves the older later stages out.
ifndef NETLIST_STAGE
NETLIST_STAGE := $(shell previous=; for stage in $(NETLIST_STAGES); do database=$(NETLIST_RESULTS)/$$stage.odb; \
	test -f $$database || break; test -z "$$previous" || test ! $$database -ot $$previous || break; \
	previous=$$database; echo $$stage; done | tail -n 1)
endif

SCAN_DIR = build/scan/$(REV)
SCAN_DB = $(NETLIST_RESULTS)/$(NETLIST_STAGE).odb
SCAN_NETLIST ?= $(SCAN_DIR)/srv6_gateway.v
SCAN_RUN ?= shift
SCAN_SEED ?= 1
SCAN_CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
	AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SCAN_SRAM_MODELS = tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v

.PHONY: scan-shift scan-chains scan-shift-faults

# Netlist and chain order, both from the database
scan-chains:
	@test -f "$(SCAN_DB)" || (echo "scan shift: no layout database for $(REV) under $(NETLIST_RESULTS)"; false)
	@mkdir -p $(SCAN_DIR)
	DESIGN_DB=$(SCAN_DB) NETLIST_FILE=$(SCAN_DIR)/srv6_gateway.v laypnr -exit scripts/write_netlist.tcl \
		> $(SCAN_DIR)/write_netlist.log 2>&1 || (tail -5 $(SCAN_DIR)/write_netlist.log; false)
	DESIGN_DB=$(SCAN_DB) CHAINS_FILE=$(SCAN_DIR)/chains.txt laypnr -exit scripts/list_scan_chains.tcl \
		> $(SCAN_DIR)/chains.log 2>&1 || (tail -5 $(SCAN_DIR)/chains.log; false)
	grep '^Scan chains' $(SCAN_DIR)/chains.log
	python3 scripts/scan_chain_include.py $(SCAN_DIR)/chains.txt $(SCAN_DIR)/scan_chains.svh

# The kit's models carry the RVT names only, and the flavours share their logic, so the simulated copy
# of the netlist takes every cell under its RVT name.
define scan_simulate
	@mkdir -p $(SCAN_DIR)/$(1)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(2) > $(SCAN_DIR)/$(1)/srv6_gateway.v
	printf '%s\n' --timescale 1ns/1ps -nospecify +incdir+$(SCAN_DIR) $(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS) \
		$(SCAN_DIR)/$(1)/srv6_gateway.v tb/scan_shift_tb.sv > $(SCAN_DIR)/$(1)/files.f
	poppy sim -f $(SCAN_DIR)/$(1)/files.f --top scan_shift_tb --seed $(SCAN_SEED) --threads 4 \
		> $(SCAN_DIR)/$(1)/sim.log 2>&1; echo "exit $$?" >> $(SCAN_DIR)/$(1)/sim.log
endef

# The run passes only on a clean exit whose bench closed with its pass line.
define scan_passed
tail -n 2 $(SCAN_DIR)/$(1)/sim.log | tr '\n' ' ' | grep -qx 'SCAN SHIFT PASS exit 0 '
endef

scan-shift: scan-chains
	$(call scan_simulate,$(SCAN_RUN),$(SCAN_NETLIST))
	@if $(call scan_passed,$(SCAN_RUN)); then \
		echo "PASS $(REV) scan shift, $(NETLIST_STAGE), every chain"; \
	else \
		grep -m 8 -i error $(SCAN_DIR)/$(SCAN_RUN)/sim.log; \
		echo "FAIL $(REV) scan shift, $(NETLIST_STAGE), see $(SCAN_DIR)/$(SCAN_RUN)/sim.log"; false; \
	fi

# Faults planted in the middle of lane 0's chains; the generator lists what each one changes.
SCAN_FAULTS = cut swap reorder cross
SCAN_FAULT_ARGS = --chain 5 --other-chain 6 --position 300 --other-position 500

define scan_fault
	python3 tests/netlist_faults.py $(SCAN_DIR)/srv6_gateway.v $(SCAN_DIR)/chains.txt \
		$(SCAN_DIR)/fault-$(1).v --fault $(1) $(SCAN_FAULT_ARGS)
	$(call scan_simulate,fault-$(1),$(SCAN_DIR)/fault-$(1).v)
	@if grep -qx 'SCAN SHIFT FAIL' $(SCAN_DIR)/fault-$(1)/sim.log; then \
		grep -m 1 'ERROR chain' $(SCAN_DIR)/fault-$(1)/sim.log; \
		echo "caught $(1)"; \
	else \
		echo "FAIL $(REV) scan shift did not catch the fault $(1), see $(SCAN_DIR)/fault-$(1)/sim.log"; false; \
	fi

endef

scan-shift-faults: scan-chains
	$(foreach fault,$(SCAN_FAULTS),$(call scan_fault,$(fault)))
	DESIGN_DB=$(SCAN_DB) FAULT_DB=$(SCAN_DIR)/fault-cut.odb CHAINS_FILE=$(SCAN_DIR)/chains.txt CHAIN=5 \
		laypnr -exit tests/cut_scan_chain.tcl > $(SCAN_DIR)/fault-cut-odb.log 2>&1 || (tail -5 $(SCAN_DIR)/fault-cut-odb.log; false)
	@if DESIGN_DB=$(SCAN_DIR)/fault-cut.odb CHAINS_FILE=$(SCAN_DIR)/fault-cut-chains.txt \
		laypnr -exit scripts/list_scan_chains.tcl > $(SCAN_DIR)/fault-cut-chains.log 2>&1; then \
		echo "FAIL $(REV) the chain listing passed a database with a cut chain"; false; \
	elif grep -q 'scan chains: chain 5 at its scan_in port' $(SCAN_DIR)/fault-cut-chains.log; then \
		echo "caught the cut chain in the database"; \
	else \
		tail -3 $(SCAN_DIR)/fault-cut-chains.log; echo "FAIL $(REV) the chain listing stopped for another reason"; false; \
	fi
	rm -f $(SCAN_DIR)/fault-cut.odb
	@echo "PASS $(REV) scan shift catches $(SCAN_FAULTS), and the chain listing a cut chain"
