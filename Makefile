# Zosma-GW gateway stage (srv6_gateway): RTL to layout for the base and final revisions

REVISIONS = base final
SIGNOFF_CONFIG = signoff/srv6_gateway.toml
PYTHON ?= python3

.PHONY: all test model-test script-test xcheck function-signoff layout layout-checks netlist-checks netlist-faults revision-pair handoff pictures signoff

all: handoff

# Hand-off views of both revisions, and their pins compared
handoff: layout
	for rev in $(REVISIONS); do $(MAKE) --no-print-directory views REV=$$rev || exit 1; done
	$(MAKE) --no-print-directory pins-compare

include tools/flow.mk
include tools/sim.mk
include tools/equiv.mk
include tools/scan_shift.mk
include tools/views.mk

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
	  build/flow/$(REV)/logs/asap7/srv6_gateway/$(REV)/6_report.json signoff/pending
	signoff run $(SIGNOFF_CONFIG) -D variant=$(REV) -j 4 --only placement,macros,grid,routing --out build/signoff/routed-$(REV)
	VT_DEF=build/flow/$(REV)/srv6_gateway-final.def openroad -exit -no_init scripts/vt_share.tcl
	CLOCK_DEF=build/flow/$(REV)/srv6_gateway-final.def CLOCK_SPEF=build/flow/$(REV)/srv6_gateway-final.spef \
	  openroad -exit -no_init scripts/clock_report.tcl
	CLOCK_CORNER=FF CLOCK_DEF=build/flow/$(REV)/srv6_gateway-final.def CLOCK_SPEF=build/flow/$(REV)/srv6_gateway-final.spef \
	  openroad -exit -no_init scripts/clock_report.tcl
	$(MAKE) --no-print-directory sram-hold REV=$(REV)

# One revision's layout to GDS, then its checks
revision-%: | build
	$(MAKE) --no-print-directory final REV=$* > build/layout-$*.log 2>&1 || (tail -20 build/layout-$*.log; false)
	$(MAKE) --no-print-directory layout-checks REV=$*
	$(MAKE) --no-print-directory netlist-checks REV=$*
	$(MAKE) --no-print-directory views REV=$*

# Pictures for runs/: each routed revision, and its congestion after global routing
pictures:
	for rev in $(REVISIONS); do \
	  DESIGN_DEF=build/flow/$$rev/srv6_gateway-final.def PICTURE=$(CURDIR)/runs/$$rev-routed.png PLATFORM_DIR=$(PLATFORM_DIR) \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > build/picture-$$rev.log 2>&1 || exit 1; \
	  $(PYTHON) scripts/congestion_picture.py build/flow/$$rev/srv6_gateway-placed.def \
	    build/flow/$$rev/reports/asap7/srv6_gateway/$$rev/congestion_post_recover_power.rpt runs/$$rev-congestion.png || exit 1; \
	done

# Checks that compare the two revisions, and the base revision's pins with those fixed at RTL freeze
revision-pair:
	$(PYTHON) scripts/power_sources.py build/power_sources.toml $(foreach rev,$(REVISIONS),build/flow/$(rev)/srv6_gateway-final.def)
	cmp build/power_sources.toml signoff/srv6_gateway.power.toml
	$(MAKE) --no-print-directory pins-compare
	$(PYTHON) scripts/check_pins.py flow/frozen_pins.txt build/views/base/srv6_gateway.pins.txt

# What CI runs: the function checks and both revisions' layouts side by side, each job's output in one piece
test: | build
	$(MAKE) model-test
	$(MAKE) script-test
	$(MAKE) xcheck
	$(MAKE) -j 4 --output-sync=target function-base function-final revision-base revision-final
	$(MAKE) revision-pair
	$(MAKE) netlist-faults

build:
	mkdir -p build

# Every check of the sign-off command on both revisions, one at a time, then the project's own checks
# (outside CI). Every step runs, and the target fails if any of them failed.
signoff: layout
	status=0; \
	for rev in $(REVISIONS); do \
	  signoff run $(SIGNOFF_CONFIG) -D variant=$$rev -j 8 --record --out build/signoff/full-$$rev || status=1; \
	  $(MAKE) --no-print-directory layout-checks REV=$$rev || status=1; \
	  $(MAKE) --no-print-directory netlist-checks REV=$$rev || status=1; \
	done; \
	$(MAKE) --no-print-directory revision-pair || status=1; \
	exit $$status
