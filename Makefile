# Zosma-GW gateway stage (srv6_gateway): RTL to layout for the base and final revisions

REVISIONS = base final
SIGNOFF_CONFIG = signoff/srv6_gateway.toml
PYTHON ?= python3

.PHONY: all test model-test script-test function-signoff layout layout-checks netlist-checks signoff

all: layout

include tools/flow.mk
include tools/sim.mk
include tools/equiv.mk
include tools/scan_shift.mk

# Reference model and generated cases
model-test:
	$(PYTHON) -m unittest discover -s model -q
	$(PYTHON) model/gen_cases.py --check

# Project checks seen to fail on bad inputs
script-test:
	! $(PYTHON) scripts/check_flow_slack.py placed_setup_base tests/cases/flow_slack/negative.txt tests/cases/flow_slack/empty_pending
	! $(PYTHON) scripts/check_flow_slack.py placed_setup_base tests/cases/flow_slack/no_wns.txt tests/cases/flow_slack/empty_pending
	! CHECK_DEF=tests/cases/floorplan_rotated_macro.def openroad -exit -no_init scripts/check_floorplan.tcl > build/check_floorplan_bad.log 2>&1
	! $(PYTHON) scripts/check_route.py base tests/cases/route_check/route_markers.json tests/cases/route_check/final_negative.json tests/cases/flow_slack/empty_pending
	! $(PYTHON) scripts/check_route.py base tests/cases/route_check/route_clean.json tests/cases/route_check/final_no_hold.json tests/cases/flow_slack/empty_pending
	! VT_DEF=tests/cases/vt_slvt_heavy.def openroad -exit -no_init scripts/vt_share.tcl > build/vt_share_bad.log 2>&1
	! $(PYTHON) scripts/power_sources.py - tests/cases/power_straps.def tests/cases/power_straps_shifted.def
	! CLOCK_DEF=tests/cases/clock_skewed.def CLOCK_SDC=tests/cases/clock_skewed.sdc openroad -exit -no_init scripts/clock_report.tcl > build/clock_report_bad.log 2>&1

# Netlist checks of the flow's last database: equivalence with the RTL and a shift through every chain,
# each also seen to fail on planted faults
netlist-checks:
	for rev in $(REVISIONS); do \
	  $(MAKE) --no-print-directory equiv REV=$$rev || exit 1; \
	  $(MAKE) --no-print-directory scan-shift REV=$$rev || exit 1; \
	done
	$(MAKE) --no-print-directory equiv-faults REV=base
	$(MAKE) --no-print-directory scan-shift-faults REV=base

# Testbench, coverage of the draw and mutants, one revision after the other
function-signoff:
	for rev in $(REVISIONS); do \
	  signoff run $(SIGNOFF_CONFIG) -D variant=$$rev --only lock,design,bench,mutants --out build/signoff/function-$$rev || exit 1; \
	done

# Both revisions side by side to GDS, four threads each
layout: | build
	$(MAKE) final REV=base NUM_CORES=4 > build/layout-base.log 2>&1 & base=$$!; \
	$(MAKE) final REV=final NUM_CORES=4 > build/layout-final.log 2>&1 & final=$$!; \
	wait $$base; base_status=$$?; wait $$final; final_status=$$?; \
	if [ $$base_status -ne 0 ] || [ $$final_status -ne 0 ]; then tail -20 build/layout-base.log build/layout-final.log; false; fi

layout-checks:
	for rev in $(REVISIONS); do \
	  CHECK_DEF=build/flow/$$rev/srv6_gateway-placed.def openroad -exit -no_init scripts/check_floorplan.tcl || exit 1; \
	  $(MAKE) --no-print-directory timing REV=$$rev NUM_CORES=4 || exit 1; \
	  $(PYTHON) scripts/check_flow_slack.py placed_setup_$$rev build/flow/$$rev/place_timing.txt signoff/pending || exit 1; \
	  signoff run $(SIGNOFF_CONFIG) -D variant=$$rev --early build/flow/$$rev/srv6_gateway-placed.def || exit 1; \
	  $(PYTHON) scripts/check_route.py $$rev build/flow/$$rev/logs/asap7/srv6_gateway/$$rev/5_2_route.json \
	    build/flow/$$rev/logs/asap7/srv6_gateway/$$rev/6_report.json signoff/pending || exit 1; \
	  signoff run $(SIGNOFF_CONFIG) -D variant=$$rev --only placement,macros,grid,routing --out build/signoff/routed-$$rev || exit 1; \
	  VT_DEF=build/flow/$$rev/srv6_gateway-final.def openroad -exit -no_init scripts/vt_share.tcl || exit 1; \
	  CLOCK_DEF=build/flow/$$rev/srv6_gateway-final.def CLOCK_SPEF=build/flow/$$rev/srv6_gateway-final.spef \
	    openroad -exit -no_init scripts/clock_report.tcl || exit 1; \
	done
	$(PYTHON) scripts/power_sources.py build/power_sources.toml $(foreach rev,$(REVISIONS),build/flow/$(rev)/srv6_gateway-final.def)
	cmp build/power_sources.toml signoff/srv6_gateway.power.toml

# What CI runs
test: | build
	$(MAKE) model-test
	$(MAKE) script-test
	$(MAKE) function-signoff
	$(MAKE) layout
	$(MAKE) layout-checks
	$(MAKE) netlist-checks

build:
	mkdir -p build

# Every check of the sign-off command on both revisions, one at a time (outside CI)
signoff: layout
	for rev in $(REVISIONS); do \
	  signoff run $(SIGNOFF_CONFIG) -D variant=$$rev --out build/signoff/full-$$rev; \
	done
