# Zosma-GW gateway stage (srv6_gateway): RTL to layout for the base and final revisions

REVISIONS = base final
SIGNOFF_CONFIG = signoff/srv6_gateway.toml
PYTHON ?= python3

ECO_CONFIG = signoff/srv6_gateway-eco1.toml

.PHONY: all test model-test script-test xcheck function-signoff layout layout-checks margins netlist-checks netlist-faults revision-pair handoff pictures signoff signoff-record drc

all: handoff

# Hand-off views of both revisions and of ECO 1 on each, and their pins compared
handoff: layout
	for rev in $(REVISIONS); do $(MAKE) --no-print-directory views REV=$$rev || exit 1; done
	$(MAKE) --no-print-directory pins-compare
	for rev in $(REVISIONS); do \
	  $(MAKE) --no-print-directory eco1 REV=$$rev > build/eco1-$$rev.log 2>&1 || { tail -20 build/eco1-$$rev.log; exit 1; }; \
	  $(MAKE) --no-print-directory eco1-views REV=$$rev || exit 1; \
	done

include tools/flow.mk
include tools/sim.mk
include tools/equiv.mk
include tools/scan_shift.mk
include tools/views.mk
include tools/congestion.mk
include eco/source.mk
include tools/eco.mk
include tools/eco_sim.mk
include drc_front_end.mk

# Reference model and generated cases
model-test:
	$(PYTHON) -m unittest discover -s model -q
	$(PYTHON) model/gen_cases.py --check

# Project checks seen to fail on bad inputs
script-test:
	! $(PYTHON) scripts/check_flow_slack.py placed_setup_base tests/cases/flow_slack/negative.txt tests/cases/flow_slack/empty_pending
	! $(PYTHON) scripts/check_flow_slack.py placed_setup_base tests/cases/flow_slack/no_wns.txt tests/cases/flow_slack/empty_pending
	! CHECK_DEF=tests/cases/floorplan_rotated_macro.def openroad -exit -no_init scripts/check_floorplan.tcl > build/check_floorplan_bad.log 2>&1
	! CHECK_DEF=tests/cases/floorplan_old_outline.def openroad -exit -no_init scripts/check_floorplan.tcl > build/check_outline_bad.log 2>&1
	grep -q '^FAIL  outline' build/check_outline_bad.log
	! $(PYTHON) scripts/check_route.py base tests/cases/route_check/route_markers.json tests/cases/route_check/final_negative.json tests/cases/flow_slack/empty_pending
	! $(PYTHON) scripts/check_route.py base tests/cases/route_check/route_clean.json tests/cases/route_check/final_no_hold.json tests/cases/flow_slack/empty_pending
	! $(PYTHON) scripts/check_route.py base tests/cases/route_check/route_clean.json tests/cases/route_check/final_slew.json tests/cases/flow_slack/empty_pending
	$(PYTHON) scripts/check_route.py base tests/cases/route_check/route_two.json tests/cases/route_check/final_met.json tests/cases/flow_slack/empty_pending \
	  --violations tests/cases/route_check/edge_markers.rpt
	! $(PYTHON) scripts/check_route.py base tests/cases/route_check/route_two.json tests/cases/route_check/final_met.json tests/cases/flow_slack/empty_pending \
	  --violations tests/cases/route_check/inner_marker.rpt
	! $(PYTHON) scripts/check_route.py base tests/cases/route_check/route_markers.json tests/cases/route_check/final_met.json tests/cases/flow_slack/empty_pending \
	  --violations tests/cases/route_check/edge_markers.rpt
	! VT_DEF=tests/cases/vt_slvt_heavy.def openroad -exit -no_init scripts/vt_share.tcl > build/vt_share_bad.log 2>&1
	! $(PYTHON) scripts/power_sources.py - tests/cases/power_straps.def tests/cases/power_straps_shifted.def
	! CLOCK_DEF=tests/cases/clock_skewed.def CLOCK_SDC=tests/cases/clock_skewed.sdc openroad -exit -no_init scripts/clock_report.tcl > build/clock_report_bad.log 2>&1
	! CLOCK_CORNER=FF CLOCK_DEF=tests/cases/clock_skewed.def CLOCK_SDC=tests/cases/clock_skewed.sdc openroad -exit -no_init scripts/clock_report.tcl > build/clock_report_ff_bad.log 2>&1
	$(PYTHON) scripts/check_pins.py tests/cases/pins/reference.txt tests/cases/pins/reference.txt
	! $(PYTHON) scripts/check_pins.py tests/cases/pins/reference.txt tests/cases/pins/pin_moved.txt
	! $(PYTHON) scripts/check_pins.py tests/cases/pins/reference.txt tests/cases/pins/pin_missing.txt
	$(PYTHON) scripts/check_views.py --pins tests/cases/pins/reference.txt --lef tests/cases/views/srv6_gateway.lef \
	  --netlist tests/cases/views/srv6_gateway.v --liberty tests/cases/views/srv6_gateway_SS.lib
	! $(PYTHON) scripts/check_views.py --pins tests/cases/pins/reference.txt --lef tests/cases/views/srv6_gateway_moved.lef \
	  --netlist tests/cases/views/srv6_gateway.v --liberty tests/cases/views/srv6_gateway_SS.lib
	! $(PYTHON) scripts/check_views.py --pins tests/cases/pins/reference.txt --lef tests/cases/views/srv6_gateway.lef \
	  --netlist tests/cases/views/srv6_gateway.v --liberty tests/cases/views/srv6_gateway_shift_SS.lib
	! $(PYTHON) scripts/check_views.py --pins tests/cases/pins/reference.txt --lef tests/cases/views/srv6_gateway.lef \
	  --netlist tests/cases/views/srv6_gateway.v --liberty tests/cases/views/srv6_gateway_SS.lib --written
	$(PYTHON) scripts/compare_view_timing.py tests/cases/views/timing/flat_func_SS.txt tests/cases/views/timing/view_SS_at_SS.txt
	! $(PYTHON) scripts/compare_view_timing.py tests/cases/views/timing/flat_func_SS.txt tests/cases/views/timing/view_FF_at_SS.txt
	! $(PYTHON) scripts/compare_view_timing.py tests/cases/views/timing/flat_func_SS.txt tests/cases/views/timing/view_cut_line.txt
	$(PYTHON) scripts/drc_markers.py --stock tests/cases/drc/stock.lyrdb tests/cases/drc/stock_rule_only.lyrdb
	! $(PYTHON) scripts/drc_markers.py --stock tests/cases/drc/stock.lyrdb tests/cases/drc/own_marker.lyrdb
	grep -v '^#' tests/cases/spare_cells_moved.txt > build/spare_cells_moved.txt
	! grep -v '^#' flow/spare_cells.txt | cmp - build/spare_cells_moved.txt
	! PORT_DEF=tests/cases/clock_skewed.def PORT_SDC=tests/cases/clock_skewed.sdc openroad -exit -no_init scripts/port_paths.tcl \
	  > build/port_paths_bad.log 2>&1
	$(PYTHON) scripts/congestion_regions.py overflow --def tests/cases/congestion/placed.def $(addprefix --lef ,$(CONGESTION_LEFS)) \
	  --out build/congestion_case --title case routed=tests/cases/congestion/routed.rpt
	$(PYTHON) scripts/congestion_regions.py estimate --def tests/cases/congestion/placed.def $(addprefix --lef ,$(CONGESTION_LEFS)) \
	  --guides tests/cases/congestion/placed.guide --layers M2-M7 --adjustment 0.25 --out build/congestion_case --title case
	! $(PYTHON) scripts/congestion_regions.py overflow --def tests/cases/congestion/sram_missing.def $(addprefix --lef ,$(CONGESTION_LEFS)) \
	  --out build/congestion_case --title case routed=tests/cases/congestion/routed.rpt
	! $(PYTHON) scripts/congestion_regions.py overflow --def tests/cases/congestion/placed.def $(addprefix --lef ,$(CONGESTION_LEFS)) \
	  --out build/congestion_case --title case routed=tests/cases/congestion/unparsed.rpt
	! $(PYTHON) scripts/congestion_regions.py overflow --def tests/cases/congestion/placed.def $(addprefix --lef ,$(CONGESTION_LEFS)) \
	  --out build/congestion_case --title case routed=tests/cases/congestion/unknown_layer.rpt
	! $(PYTHON) scripts/congestion_regions.py estimate --def tests/cases/congestion/placed.def $(addprefix --lef ,$(CONGESTION_LEFS)) \
	  --guides tests/cases/congestion/unknown_layer.guide --layers M2-M7 --adjustment 0.25 --out build/congestion_case --title case
	! $(PYTHON) scripts/congestion_regions.py overflow --def tests/cases/congestion/placed.def $(addprefix --lef ,$(CONGESTION_LEFS)) \
	  --out build/congestion_case --title case routed=tests/cases/congestion/no_such.rpt
	$(PYTHON) scripts/eco_markers.py tests/cases/eco/start_drc.rpt tests/cases/eco/same_drc.rpt --nets build/eco_marked.txt \
	  --wiring tests/cases/eco/wiring_clean.log
	! $(PYTHON) scripts/eco_markers.py tests/cases/eco/start_drc.rpt tests/cases/eco/added_drc.rpt --nets build/eco_marked.txt \
	  --wiring tests/cases/eco/wiring_clean.log
	! $(PYTHON) scripts/eco_markers.py tests/cases/eco/start_drc.rpt tests/cases/eco/same_drc.rpt --nets build/eco_marked.txt \
	  --wiring tests/cases/eco/wiring_fault.log
	$(PYTHON) scripts/eco_wire_changes.py tests/cases/eco/start.def tests/cases/eco/signal_layer.def --frozen V7,M8,V8,M9 \
	  --out build/eco_changed.txt
	! $(PYTHON) scripts/eco_wire_changes.py tests/cases/eco/start.def tests/cases/eco/frozen_layer.def --frozen V7,M8,V8,M9 \
	  --out build/eco_changed.txt
	$(PYTHON) scripts/eco_splice.py tests/cases/eco/edited.def tests/cases/eco/scratch.def build/eco_spliced.def \
	  --new tests/cases/eco/new.txt --cut tests/cases/eco/cut.txt --tapped tests/cases/eco/tapped.txt
	! $(PYTHON) scripts/eco_splice.py tests/cases/eco/edited.def tests/cases/eco/scratch_unrouted.def build/eco_spliced.def \
	  --new tests/cases/eco/new.txt --cut tests/cases/eco/cut.txt --tapped tests/cases/eco/tapped.txt
	$(PYTHON) scripts/spef_without.py tests/cases/spef/small.spef tests/cases/spef/left.txt build/spef_case.spef build/spef_case_caps.txt
	grep -qx 'left_net 2.5000' build/spef_case_caps.txt
	test $$(grep -c '^\*D_NET \*1 ' build/spef_case.spef) -eq 1 && ! grep -q '^\*D_NET \*2 ' build/spef_case.spef
	! $(PYTHON) scripts/spef_without.py tests/cases/spef/small.spef tests/cases/spef/absent.txt build/spef_case.spef build/spef_case_caps.txt

# Netlist checks of the flow's last database: equivalence with the RTL and a shift through every chain
netlist-checks:
	$(MAKE) --no-print-directory equiv REV=$(REV)
	$(MAKE) --no-print-directory scan-shift REV=$(REV)

# Planted faults that the equivalence and scan shift checks must refuse
netlist-faults:
	$(MAKE) --no-print-directory equiv-faults REV=base
	$(MAKE) --no-print-directory scan-shift-faults REV=base

# Four-state run in which no control output may be unknown after reset, and its planted fault
xcheck:
	for rev in $(REVISIONS); do \
	  $(MAKE) --no-print-directory sim-xcheck REV=$$rev || exit 1; \
	  $(MAKE) --no-print-directory sim-xcheck-fault REV=$$rev || exit 1; \
	done

# Testbench, coverage and mutants of one revision
function-%: | build
	signoff run $(SIGNOFF_CONFIG) -D variant=$* -j 2 --only lock,design,bench,coverage,mutants --out build/signoff/function-$*

function-signoff: function-base function-final

# Both revisions side by side to GDS, four threads each
layout: | build
	$(MAKE) final REV=base > build/layout-base.log 2>&1 & base=$$!; \
	$(MAKE) final REV=final > build/layout-final.log 2>&1 & final=$$!; \
	wait $$base; base_status=$$?; wait $$final; final_status=$$?; \
	if [ $$base_status -ne 0 ] || [ $$final_status -ne 0 ]; then tail -20 build/layout-base.log build/layout-final.log; false; fi

# Checks of one revision's placed and routed design
layout-checks:
	CHECK_DEF=build/flow/$(REV)/srv6_gateway-placed.def openroad -exit -no_init scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory timing REV=$(REV)
	$(PYTHON) scripts/check_flow_slack.py placed_setup_$(REV) build/flow/$(REV)/place_timing.txt signoff/pending
	signoff run $(SIGNOFF_CONFIG) -D variant=$(REV) -j 4 --early build/flow/$(REV)/srv6_gateway-placed.def \
	  --out build/signoff/early-$(REV)
	$(PYTHON) scripts/check_route.py $(REV) build/flow/$(REV)/logs/asap7/srv6_gateway/$(REV)/5_2_route.json \
	  build/flow/$(REV)/logs/asap7/srv6_gateway/$(REV)/6_report.json signoff/pending \
	  --violations build/flow/$(REV)/reports/asap7/srv6_gateway/$(REV)/5_route_drc_close.rpt
	signoff run $(SIGNOFF_CONFIG) -D variant=$(REV) -j 4 --only placement,macros,grid,routing --out build/signoff/routed-$(REV)
	VT_DEF=build/flow/$(REV)/srv6_gateway-final.def openroad -exit -no_init scripts/vt_share.tcl
	CLOCK_DEF=build/flow/$(REV)/srv6_gateway-final.def CLOCK_SPEF=build/flow/$(REV)/srv6_gateway-final.spef \
	  openroad -exit -no_init scripts/clock_report.tcl
	CLOCK_CORNER=FF CLOCK_DEF=build/flow/$(REV)/srv6_gateway-final.def CLOCK_SPEF=build/flow/$(REV)/srv6_gateway-final.spef \
	  openroad -exit -no_init scripts/clock_report.tcl
	$(MAKE) --no-print-directory sram-hold REV=$(REV)
	PORT_DEF=build/flow/$(REV)/srv6_gateway-final.def PORT_SPEF=build/flow/$(REV)/srv6_gateway-final.spef \
	  openroad -exit -no_init scripts/port_paths.tcl > build/flow/$(REV)/port_paths.log 2>&1 \
	  || (tail -20 build/flow/$(REV)/port_paths.log; false)
	grep -E '^(PASS|FAIL|NOTE|PORT)' build/flow/$(REV)/port_paths.log
	$(MAKE) --no-print-directory margins MARGIN_LAYOUT=build/flow/$(REV)/srv6_gateway-final MARGIN_BAD=$(filter base,$(REV))

# Setup and hold checks at the SRAM inputs, and scan_en hold at the apb_clk chain, on one routed layout
# (MARGIN_LAYOUT, its DEF and SPEF), func at SS and shift at FF side by side. With MARGIN_BAD set, the
# constraints of tests/cases/margins, which lack both, must fail on it too.
margins:
	MARGIN_DEF=$(MARGIN_LAYOUT).def MARGIN_SPEF=$(MARGIN_LAYOUT).spef MARGIN_MODE=func \
	  openroad -exit -no_init -threads 2 scripts/check_margins.tcl > $(MARGIN_LAYOUT).margins_func.log 2>&1 & func=$$!; \
	if [ -n "$(MARGIN_BAD)" ]; then \
	  MARGIN_DEF=$(MARGIN_LAYOUT).def MARGIN_SPEF=$(MARGIN_LAYOUT).spef MARGIN_MODE=shift MARGIN_CONSTRAINTS=tests/cases/margins \
	    openroad -exit -no_init -threads 2 scripts/check_margins.tcl > $(MARGIN_LAYOUT).margins_bad.log 2>&1 & bad=$$!; \
	fi; \
	MARGIN_DEF=$(MARGIN_LAYOUT).def MARGIN_SPEF=$(MARGIN_LAYOUT).spef MARGIN_MODE=shift \
	  openroad -exit -no_init -threads 2 scripts/check_margins.tcl > $(MARGIN_LAYOUT).margins_shift.log 2>&1; shift_status=$$?; \
	wait $$func; func_status=$$?; \
	grep -E '^(PASS|FAIL)' $(MARGIN_LAYOUT).margins_func.log $(MARGIN_LAYOUT).margins_shift.log; \
	status=0; [ $$func_status -eq 0 ] && [ $$shift_status -eq 0 ] || status=1; \
	if [ -n "$(MARGIN_BAD)" ]; then \
	  wait $$bad && { echo "FAIL the bad constraints of tests/cases/margins passed"; status=1; }; \
	  for check in sram_setup sram_hold scan_en_timed; do \
	    grep -q "^FAIL  $$check " $(MARGIN_LAYOUT).margins_bad.log || { echo "FAIL no $$check failure with the bad constraints"; status=1; }; \
	  done; \
	fi; \
	exit $$status

# One revision's layout to GDS, then its checks
revision-%: | build
	$(MAKE) --no-print-directory final REV=$* > build/layout-$*.log 2>&1 || (tail -20 build/layout-$*.log; false)
	$(MAKE) --no-print-directory layout-checks REV=$*
	$(MAKE) --no-print-directory netlist-checks REV=$*
	$(MAKE) --no-print-directory views REV=$*

# Pictures for runs/: each routed revision, its congestion after global routing, and lane 1 of the base
# revision after ECO 1, with the spare cells in use and the ECO's nets highlighted
pictures:
	for rev in $(REVISIONS); do \
	  DESIGN_DEF=build/flow/$$rev/srv6_gateway-final.def PICTURE=$(CURDIR)/runs/$$rev-routed.png PLATFORM_DIR=$(PLATFORM_DIR) \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > build/picture-$$rev.log 2>&1 || exit 1; \
	  $(PYTHON) scripts/congestion_picture.py build/flow/$$rev/srv6_gateway-placed.def \
	    build/flow/$$rev/reports/asap7/srv6_gateway/$$rev/congestion_post_recover_power.rpt runs/$$rev-congestion.png || exit 1; \
	done
	DESIGN_DEF=build/eco1/base/srv6_gateway-eco1.def PICTURE=$(CURDIR)/runs/eco1-base-lane1.png PICTURE_AREA="55 0 170 125" \
	  PICTURE_RESOLUTION=0.08 PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/eco1_picture.tcl \
	  > build/picture-eco1.log 2>&1

# Whole-die DRC of each revision's routing layers (V1 to V9 and M2 to M9) with the rules of the
# platform's KLayout deck, judged against the rules that the platform's stock example block (the
# flow's gcd, built by the stock flow) breaks under the same deck. A copy of the deck made at run time
# leaves out the front-end, V0 and M1 rules, which only the kit's cells draw and which sign-off's drc
# reads in its windows: on this die, their gate and well rules had not ended after 30 minutes, flat
# or hierarchical. The copy runs flat in tiles of 40 um with 1.5 um borders (the widest rule reaches
# 1.2 um) on three threads; every rule that it keeps stays as written.
DRC_DIR = build/drc
DRC_DECK = $(PLATFORM_DIR)/drc/asap7.lydrc
drc: $(DRC_DIR)/stock.lyrdb $(foreach rev,$(REVISIONS),$(DRC_DIR)/$(rev).lyrdb)
	status=0; \
	for rev in $(REVISIONS); do \
	  $(PYTHON) scripts/drc_markers.py --stock $(DRC_DIR)/stock.lyrdb --pending signoff/pending --key drc_routing_$$rev $(DRC_DIR)/$$rev.lyrdb \
	    > $(DRC_DIR)/$$rev.txt || status=1; \
	  cat $(DRC_DIR)/$$rev.txt; \
	done; \
	exit $$status

$(DRC_DIR)/routing.lydrc: $(DRC_DECK)
	mkdir -p $(DRC_DIR)
	sed -e '/^#  construction layers :/,/^###   M2/{/^###   M2/!d}' -e 's/^tiles(1000.um)/tiles(40.um)/' \
	  -e 's/^tile_borders(1.um)/tile_borders(1.5.um)/' -e 's/^deep[[:space:]]*$$/# flat, in tiles/' -e 's/^threads(8)/threads(3)/' $< > $@
	for line in '^tiles(40.um)' '^tile_borders(1.5.um)' '^# flat, in tiles' '^threads(3)' '^###   M2' '^###   V1'; do \
	  grep -q "$$line" $@ || { echo "$@: no line $$line"; rm $@; exit 1; }; \
	done
	! grep -q '^###   GATE\|^###   V0\|^###   M1' $@

$(DRC_DIR)/%.lyrdb: build/flow/%/final.done $(DRC_DIR)/routing.lydrc
	klayout -b -rd in_gds=$(CURDIR)/build/flow/$*/srv6_gateway-final.gds -rd report_file=$(CURDIR)/$@.new \
	  -r $(DRC_DIR)/routing.lydrc > $(DRC_DIR)/$*.log 2>&1 || (tail -20 $(DRC_DIR)/$*.log; false)
	mv $@.new $@

$(DRC_DIR)/stock.lyrdb: $(DRC_DIR)/routing.lydrc
	mkdir -p $(DRC_DIR)/stock
	$(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	  WORK_HOME=$(CURDIR)/$(DRC_DIR)/stock NUM_CORES=4 finish > $(DRC_DIR)/stock/flow.log 2>&1 || (tail -20 $(DRC_DIR)/stock/flow.log; false)
	klayout -b -rd in_gds=$(CURDIR)/$(DRC_DIR)/stock/results/asap7/gcd/base/6_final.gds -rd report_file=$(CURDIR)/$@.new \
	  -r $(DRC_DIR)/routing.lydrc > $(DRC_DIR)/stock.log 2>&1 || (tail -20 $(DRC_DIR)/stock.log; false)
	mv $@.new $@

# Checks that compare the two revisions: power feed points, pins (also against those fixed at RTL freeze)
# and spare cells (against the committed list)
revision-pair:
	$(PYTHON) scripts/power_sources.py build/power_sources.toml $(foreach rev,$(REVISIONS),build/flow/$(rev)/srv6_gateway-final.def)
	cmp build/power_sources.toml signoff/srv6_gateway.power.toml
	$(MAKE) --no-print-directory pins-compare
	$(PYTHON) scripts/check_pins.py flow/frozen_pins.txt build/views/base/srv6_gateway.pins.txt
	for rev in $(REVISIONS); do \
	  grep -v '^#' build/flow/$$rev/results/asap7/srv6_gateway/$$rev/spare_cells.txt > build/spare_cells_$$rev.txt || exit 1; \
	  grep -v '^#' flow/spare_cells.txt | cmp - build/spare_cells_$$rev.txt || exit 1; \
	done
	@echo "PASS spare cells at the places listed in flow/spare_cells.txt in both revisions"

# ECO 1 on one revision's routed release 1.0 database, with its checks: router markers and slack
# against signoff/pending, the changed wires and layers, the proofs against the patched RTL, the slack
# of the ECO's own paths, and sign-off's lock and frozen checks
eco-revision-%: | build
	$(MAKE) --no-print-directory eco1 REV=$* > build/eco1-$*.log 2>&1 || (tail -20 build/eco1-$*.log; false)
	grep -E '^(eco1|markers|shut in)' build/eco1-$*.log || echo "eco1 $*: the ECO stage was up to date"
	$(MAKE) --no-print-directory eco1-checks REV=$*
	for corner in SS FF; do \
	  ECO_DEF=build/eco1/$*/srv6_gateway-eco1.def ECO_SPEF=build/eco1/$*/srv6_gateway-eco1.spef ECO_CORNER=$$corner \
	    openroad -exit -no_init scripts/eco_paths.tcl > build/eco1/$*/paths_$$corner.log 2>&1 \
	    || { tail -20 build/eco1/$*/paths_$$corner.log; exit 1; }; \
	  grep -A1 '^ECO .*slack' build/eco1/$*/paths_$$corner.log | grep -v '^--\|STA-1010'; \
	done
	$(MAKE) --no-print-directory margins MARGIN_LAYOUT=build/eco1/$*/srv6_gateway-eco1
	signoff run $(ECO_CONFIG) -D variant=$* -j 2 --only lock,frozen --out build/signoff/eco1-frozen-$*

# What CI runs: the function checks and both revisions' layouts side by side, each job's output in one
# piece, then ECO 1 on both
test: | build
	$(MAKE) model-test
	$(MAKE) script-test
	$(MAKE) xcheck
	$(MAKE) eco-bench
	$(MAKE) -j 4 --output-sync=target function-base function-final revision-base revision-final
	$(MAKE) -j 2 --output-sync=target eco-revision-base eco-revision-final
	$(MAKE) revision-pair
	$(MAKE) netlist-faults

build:
	mkdir -p build

# Every check of the sign-off command on both revisions and on ECO 1 of each, one at a time, with the
# project's own checks (outside CI). The run is a release run: its figures are held to runs/signoff.csv and nothing may be
# open. Every step runs, and the target fails if any of them failed.
SIGNOFF_RUN = --release
# The whole-die DRC of both revisions runs beside the sign-off runs, three threads each.
signoff: handoff
	status=0; \
	$(MAKE) --no-print-directory -j 2 drc > build/drc.log 2>&1 & drc=$$!; \
	for rev in $(REVISIONS); do \
	  signoff run $(SIGNOFF_CONFIG) -D variant=$$rev -j 8 $(SIGNOFF_RUN) --out build/signoff/full-$$rev || status=1; \
	  $(MAKE) --no-print-directory layout-checks REV=$$rev || status=1; \
	  $(MAKE) --no-print-directory netlist-checks REV=$$rev || status=1; \
	done; \
	for rev in $(REVISIONS); do \
	  $(MAKE) --no-print-directory eco-revision-$$rev || status=1; \
	  signoff run $(ECO_CONFIG) -D variant=$$rev -j 8 $(SIGNOFF_RUN) --out build/signoff/full-$$rev-eco1 || status=1; \
	done; \
	$(MAKE) --no-print-directory revision-pair || status=1; \
	wait $$drc || status=1; \
	grep -E '^(PASS|FAIL)' build/drc.log || { tail -20 build/drc.log; status=1; }; \
	exit $$status

# Sign-off runs of both revisions and of ECO 1 on each, writing their rows of runs/signoff.csv anew
# instead of comparing with them. Only after a change that moves the figures, such as one of the
# constraints, and the file is committed with a message that says so.
signoff-record:
	status=0; \
	for rev in $(REVISIONS); do \
	  signoff run $(SIGNOFF_CONFIG) -D variant=$$rev -j 8 --record --out build/signoff/full-$$rev || status=1; \
	done; \
	for rev in $(REVISIONS); do \
	  $(MAKE) --no-print-directory eco-revision-$$rev || status=1; \
	  signoff run $(ECO_CONFIG) -D variant=$$rev -j 8 --record --out build/signoff/full-$$rev-eco1 || status=1; \
	done; \
	exit $$status
