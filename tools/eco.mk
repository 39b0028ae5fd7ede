# ECO 1 on each revision's routed release 1.0 database: make eco1 REV=base|final, then eco1-checks.
# gatesyn maps the correction cone to the spare cells' masters and synthesizes the patched RTL for the
# equivalence proof, laypnr binds and routes (flow/eco1.tcl), and the flow's last steps extract the
# result and merge its GDS.

ECO_BUILD = build/eco1/$(REV)
ECO_FLOW = $(ECO_BUILD)/flow
ECO_RESULTS = $(ECO_FLOW)/results/asap7/srv6_gateway/$(REV)
ECO_DESIGN_JSON = designs/srv6_gateway-$(REV)-eco1.json
ECO_START_DB = $(ORFS_RESULTS)/6_final.odb
ECO_START_DEF = $(FLOW_BUILD)/srv6_gateway-final.def
ECO_THREADS = 4
# Layers that the ECO's nets may use. The pins of ASAP7's cells lie on M1, and a way into a pin may
# rise to M4 where the tracks above it are taken.
ECO_TRIES = 6
# The binding's timing model and search: wire capacitance per micron of a changed net (the platform's
# 0.17 fF/um on M2 to M7, with a fifth for detours), the slack (ps) past which a lane seeks shorter
# wire instead, the passes of moves and swaps, and the free spares tried for a gate at each aim point
ECO_WIRE_FF_UM = 0.2
# and its resistance per micron, the platform's signal wire resistance (kOhm/um), weighted as fitted
# on a routed base ECO: with its extracted wire caps as lumped loads, a weight of 0.5 left the 20
# stage 1 registers' slack 5.5 ps above the extracted timing on average, 1.0 left it 14.1 ps below
ECO_WIRE_KOHM_UM = 0.032
ECO_WIRE_RC_WEIGHT = 0.6
ECO_SLACK_GOAL = 40
ECO_PASSES = 8
ECO_CANDIDATES = 12
# A cone net with a load further from its driver (um) is tried with a spare buffer
ECO_BUFFER_REACH = 25
# A lane whose best binding is short of this slack (ps) also tries a correction pushed onto a net
# inside the old decode, at most this many of the nets that serve, those that cover most outputs first
ECO_PUSH_BELOW = 10
ECO_PUSH_TRIES = 8
# The slew (ps) past which a driver of a changed net counts against the lane: the Liberty's default
# max transition at SS, 320 ps, over 1.16, the ratio of routed to estimated slew at the driver of the
# net that broke it. The lumped load leaves out the wire's resistance on a tapped net's new branch,
# and the routed branch is longer than its estimate: base lane 3's window bit 6 was held at 287 ps by
# a limit of 300 ps and read 332 ps after routing (commit bfb302b with that limit).
ECO_MAX_SLEW = 275
ECO_ENV = ECO_BUFFER_REACH=$(ECO_BUFFER_REACH) ECO_PUSH_BELOW=$(ECO_PUSH_BELOW) ECO_PUSH_TRIES=$(ECO_PUSH_TRIES) ECO_MAX_SLEW=$(ECO_MAX_SLEW) ECO_WIRE_FF_UM=$(ECO_WIRE_FF_UM) ECO_WIRE_KOHM_UM=$(ECO_WIRE_KOHM_UM) ECO_WIRE_RC_WEIGHT=$(ECO_WIRE_RC_WEIGHT) ECO_SLACK_GOAL=$(ECO_SLACK_GOAL) \
	ECO_PASSES=$(ECO_PASSES) ECO_CANDIDATES=$(ECO_CANDIDATES) ECO_SDC=constraints/func.sdc ECO_START_SPEF=$(ORFS_RESULTS)/6_final.spef \
	PLATFORM_DIR=$(PLATFORM_DIR) ROUTE_RULES_LEF=flow/route_rules.lef ECO_THREADS=$(ECO_THREADS) \
	ECO_RULES_TCL=tools/eco_rules.tcl ECO_WIRING_TCL=tools/eco_wiring.tcl
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: eco1 eco1-cone eco1-synth eco1-checks eco1-equiv eco1-views

eco1: $(ECO_BUILD)/final.done
eco1-cone: $(ECO_BUILD)/cone/cone.v
eco1-synth: $(ECO_BUILD)/synth/srv6_gateway.v

# Correction cone on the spare cells' masters alone
$(ECO_BUILD)/cone/cone.v: eco/mpls_cone.sv eco/mpls_cone.sdc tools/eco_cone.tcl
	mkdir -p $(dir $@)
	gatesyn tools/eco_cone.tcl eco/mpls_cone.sv eco/mpls_cone.sdc $(PLATFORM_DIR) $@.new > $(ECO_BUILD)/cone/gatesyn.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/cone/gatesyn.log; false)
	grep -E 'FLOW-040' $(ECO_BUILD)/cone/gatesyn.log
	mv $@.new $@

# The patched RTL, synthesized as release 1.0 was, for the equivalence proofs
$(ECO_BUILD)/synth/srv6_gateway.v: $(ECO_SOURCE_STAMP) $(ECO_DESIGN_JSON) tools/synth.tcl $(SDC_FILES)
	mkdir -p $(dir $@)
	gatesyn tools/synth.tcl $(ECO_DESIGN_JSON) . $(PLATFORM_DIR) $(ECO_BUILD)/synth $(ECO_THREADS) \
		> $(ECO_BUILD)/synth/gatesyn.log 2>&1 || (tail -20 $(ECO_BUILD)/synth/gatesyn.log; false)
	grep -E 'FLOW-04[0-2]' $(ECO_BUILD)/synth/gatesyn.log

# Router markers of the start design, read the same way as the ECO's
$(ECO_BUILD)/start_drc.rpt: $(FLOW_BUILD)/final.done flow/eco1_finish.tcl flow/route_rules.lef
	mkdir -p $(ECO_BUILD)
	$(ECO_ENV) ECO_DEF=$(ECO_START_DEF) ECO_DB=$(ECO_BUILD)/start.odb ECO_DRC_REPORT=$@.new \
		laypnr -exit -no_init flow/eco1_finish.tcl > $(ECO_BUILD)/start_check.log 2>&1 || (tail -20 $(ECO_BUILD)/start_check.log; false)
	mv $@.new $@

# Binding, once: the timing-driven choice of spares, on the start database (flow/eco1.tcl)
ECO_BIND_INPUTS = $(ECO_BUILD)/cone/cone.v flow/eco1.tcl scripts/spef_without.py scripts/corner_libraries.tcl \
	constraints/func.sdc constraints/interfaces.sdc tools/eco.mk
$(ECO_BUILD)/bind.done: $(FLOW_BUILD)/final.done $(ECO_BIND_INPUTS)
	rm -rf $(ECO_BUILD)/bind
	mkdir -p $(ECO_BUILD)/bind
	printf 'read_db %s\nsource flow/eco1.tcl\n' $(ECO_START_DB) > $(ECO_BUILD)/bind/run.tcl
	$(ECO_ENV) ECO_OUT_DIR=$(ECO_BUILD)/bind ECO_CONE=$(ECO_BUILD)/cone/cone.v \
		laypnr -exit -no_init $(ECO_BUILD)/bind/run.tcl > $(ECO_BUILD)/bind/eco1.log 2>&1 || { tail -20 $(ECO_BUILD)/bind/eco1.log; exit 1; }
	grep -E '^eco1: (lanes in|lane [0-9]+ (takes|bound))|spare cells used' $(ECO_BUILD)/bind/eco1.log
	touch $@

# Route and splice; where a try leaves router markers that the start design lacks, their nets are
# routed anew as a whole in the next try.
ECO_ROUTE_INPUTS = $(ECO_BUILD)/bind.done $(ECO_BUILD)/start_drc.rpt flow/eco1_route.tcl flow/eco1_finish.tcl tools/eco_rules.tcl \
	tools/eco_wiring.tcl scripts/eco_splice.py scripts/eco_markers.py tools/eco.mk
$(ECO_BUILD)/route.done: $(ECO_ROUTE_INPUTS)
	rm -rf $(ECO_BUILD)/try*
	printf 'read_db %s\nsource flow/eco1_route.tcl\n' $(ECO_BUILD)/bind/eco1_bound.odb > $(ECO_BUILD)/eco1_run.tcl
	: > $(ECO_BUILD)/reroute.txt
	for try in $$(seq 1 $(ECO_TRIES)); do \
		out=$(ECO_BUILD)/try$$try; mkdir -p $$out; cp $(ECO_BUILD)/reroute.txt $$out/reroute.txt; \
		$(ECO_ENV) ECO_OUT_DIR=$$out ECO_BOUND=$(ECO_BUILD)/bind/eco1_bound.txt ECO_REROUTE=$$out/reroute.txt \
			laypnr -exit -no_init $(ECO_BUILD)/eco1_run.tcl > $$out/eco1.log 2>&1; status=$$?; \
		grep '^eco1:' $$out/eco1.log; \
		if [ $$status -ne 0 ]; then \
			python3 scripts/eco_markers.py --shut-in $$out/eco1.log $$out/eco1_edited.def $$out/shut_in.txt \
				|| { tail -20 $$out/eco1.log; exit 1; }; \
			cat $$out/reroute.txt $$out/shut_in.txt | grep -v '^#' | sort -u > $(ECO_BUILD)/reroute.txt; continue; \
		fi; \
		python3 scripts/eco_splice.py $$out/eco1_edited.def $$out/eco1_scratch.def $$out/eco1.def \
			--new $$out/eco1_new_nets.txt --cut $$out/eco1_cut_nets.txt --tapped $$out/eco1_tapped_nets.txt || exit 1; \
		$(ECO_ENV) ECO_DEF=$$out/eco1.def ECO_DB=$$out/eco1.odb ECO_DRC_REPORT=$$out/eco1_drc.rpt \
			laypnr -exit -no_init flow/eco1_finish.tcl > $$out/finish.log 2>&1 || { tail -20 $$out/finish.log; exit 1; }; \
		grep 'check_wiring:' $$out/finish.log; \
		if python3 scripts/eco_markers.py $(ECO_BUILD)/start_drc.rpt $$out/eco1_drc.rpt --nets $$out/marked.txt \
				--wiring $$out/finish.log; then \
			cp $(ECO_BUILD)/bind/eco1_cells.txt $$out/eco1_cells.txt; \
			rm -f $(ECO_BUILD)/last; ln -s try$$try $(ECO_BUILD)/last; touch $@; exit 0; fi; \
		cat $$out/reroute.txt $$out/marked.txt | grep -v '^#' | sort -u > $(ECO_BUILD)/reroute.txt; \
	done; \
	echo "eco1 $(REV): router markers left after $(ECO_TRIES) tries"; exit 1

# Extraction, netlist and GDS by the flow's last steps, on the ECO's database
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO_FLOW) FLOW_VARIANT=$(REV) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) LAYOUT_STAGE=late
# The flow's last steps time the ECO with the project's constraints, written out by laypnr on its database.
$(ECO_BUILD)/final.done: $(ECO_BUILD)/route.done flow/eco1_constraints.tcl constraints/func.sdc constraints/interfaces.sdc
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BUILD)/last/eco1.odb $(ECO_RESULTS)/6_1_fill.odb
	ECO_DB=$(ECO_BUILD)/last/eco1.odb ECO_SDC_OUT=$(ECO_RESULTS)/5_route.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		laypnr -exit -no_init flow/eco1_constraints.tcl > $(ECO_BUILD)/constraints.log 2>&1 || (tail -20 $(ECO_BUILD)/constraints.log; false)
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	: > $(ECO_BUILD)/final.log
	for step in do-6_final.sdc do-6_report do-gds; do \
		$(ECO_ORFS) $$step >> $(ECO_BUILD)/final.log 2>&1 || { tail -20 $(ECO_BUILD)/final.log; exit 1; }; \
	done
	for kind in def v spef gds; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_BUILD)/srv6_gateway-eco1.$$kind; done
	touch $@

# Router markers and slack against signoff/pending, the wires and layers that changed, and the
# proofs against the patched RTL
ECO_FINAL_METRICS = $(ECO_FLOW)/logs/asap7/srv6_gateway/$(REV)/6_report.json
eco1-checks: $(ECO_BUILD)/final.done
	python3 -c 'import json, re, sys; count = sum(1 for line in open(sys.argv[1]) if line.startswith("violation type:")); \
		json.dump({"detailedroute__route__drc_errors": count}, open(sys.argv[2], "w"))' \
		$(ECO_BUILD)/last/eco1_drc.rpt $(ECO_BUILD)/route_metrics.json
	python3 scripts/check_route.py $(REV)-eco1 $(ECO_BUILD)/route_metrics.json $(ECO_FINAL_METRICS) signoff/pending \
		--violations $(ECO_BUILD)/last/eco1_drc.rpt
	python3 scripts/eco_wire_changes.py $(ECO_START_DEF) $(ECO_BUILD)/srv6_gateway-eco1.def --lef $(ECO_LEFS) \
		--frozen $$(sed -n 's/^layers = \[\(.*\)\]/\1/p' signoff/srv6_gateway-eco1.toml | tr -d '" ') \
		--out $(ECO_BUILD)/changed_nets.txt
	$(MAKE) --no-print-directory eco1-equiv REV=$(REV)

eco1-equiv: $(ECO_BUILD)/final.done $(ECO_BUILD)/synth/srv6_gateway.v
	$(MAKE) --no-print-directory equiv REV=$(REV) DESIGN_JSON=$(ECO_DESIGN_JSON) NETLIST_RESULTS=$(ECO_RESULTS) \
		NETLIST_STAGE=6_final EQUIV_SYNTH_NETLIST=$(ECO_BUILD)/synth/srv6_gateway.v EQUIV_DIR=build/equiv/$(REV)-eco1

# Hand-off views of the ECO's layout, beside release 1.0's, with its pins held to the frozen table
eco1-views: $(ECO_BUILD)/final.done
	$(MAKE) --no-print-directory views REV=$(REV) VIEWS_DIR=build/views/$(REV)-eco1 VIEWS_FINAL=$(ECO_RESULTS)/6_final
	python3 scripts/check_pins.py flow/frozen_pins.txt build/views/$(REV)-eco1/srv6_gateway.pins.txt
