# Layout flow, one revision at a time: make synth|floorplan|place|cts|route|final|timing|picture REV=base|final
# gatesyn synthesizes, laypnr runs the OpenROAD flow scripts with the hooks in flow/, and openroad draws.
# A stage runs again only when the content of its inputs changes.

REV ?= base
# Every path that builds a layout uses four threads, so that one commit gives one layout; the
# routers' results depend on the thread count. Two revisions build side by side on 15 cores.
override NUM_CORES = 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
DESIGN_JSON ?= designs/srv6_gateway-$(REV).json
SOURCE_ROOT ?= .
FLOW_BUILD = build/flow/$(REV)
ORFS_RESULTS = $(FLOW_BUILD)/results/asap7/srv6_gateway/$(REV)
LAYPNR = $(shell command -v laypnr)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD) FLOW_VARIANT=$(REV) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES)

RTL_FILES = $(addprefix $(SOURCE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
SDC_FILES = $(addprefix constraints/release-1.0/,func.sdc shift.sdc interfaces.sdc)
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC_FILES)
FLOORPLAN_INPUTS = flow/config.mk flow/columns.tcl flow/macros.tcl flow/tracks.tcl flow/pins.tcl flow/spares.tcl flow/blockages.tcl flow/post_pdn.tcl \
	flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS = flow/config.mk flow/post_global_place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl
CTS_INPUTS = tools/flow.mk flow/config.mk flow/clock_tree.tcl flow/columns.tcl flow/modes.tcl flow/post_cts.tcl scripts/clock_report.tcl $(SDC_FILES)
ROUTE_INPUTS = flow/config.mk flow/modes.tcl flow/global_route.tcl flow/route_rules.lef tools/route_rules.tcl tools/route_close.tcl $(SDC_FILES)
FINAL_INPUTS = flow/config.mk

.PHONY: synth floorplan place cts route final timing picture FORCE
synth: $(FLOW_BUILD)/synth.done
floorplan: $(FLOW_BUILD)/floorplan.done
place: $(FLOW_BUILD)/place.done
cts: $(FLOW_BUILD)/cts.done
route: $(FLOW_BUILD)/route.done
final: $(FLOW_BUILD)/final.done

# Each stage's sum covers its own inputs and the sum of the stage before, and is rewritten only when it differs.
define write_sum
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(write_sum)
$(FLOW_BUILD)/floorplan.sum: $(FLOW_BUILD)/synth.sum $(FLOORPLAN_INPUTS) FORCE
	$(write_sum)
$(FLOW_BUILD)/place.sum: $(FLOW_BUILD)/floorplan.sum $(PLACE_INPUTS) FORCE
	$(write_sum)
$(FLOW_BUILD)/cts.sum: $(FLOW_BUILD)/place.sum $(CTS_INPUTS) FORCE
	$(write_sum)
$(FLOW_BUILD)/route.sum: $(FLOW_BUILD)/cts.sum $(ROUTE_INPUTS) FORCE
	$(write_sum)
$(FLOW_BUILD)/final.sum: $(FLOW_BUILD)/route.sum $(FINAL_INPUTS) FORCE
	$(write_sum)

# Synthesis, then the flow's first database
$(FLOW_BUILD)/synth.done: $(FLOW_BUILD)/synth.sum
	mkdir -p $(FLOW_BUILD)/synth $(ORFS_RESULTS)
	gatesyn tools/synth.tcl $(DESIGN_JSON) $(SOURCE_ROOT) $(PLATFORM_DIR) $(FLOW_BUILD)/synth $(NUM_CORES) \
		> $(FLOW_BUILD)/synth/gatesyn.log 2>&1 || (tail -20 $(FLOW_BUILD)/synth/gatesyn.log; false)
	grep -E 'FLOW-04[0-2]' $(FLOW_BUILD)/synth/gatesyn.log
	cp $(FLOW_BUILD)/synth/srv6_gateway.v $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/release-1.0/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $< $@

$(FLOW_BUILD)/floorplan.done: $(FLOW_BUILD)/floorplan.sum $(FLOW_BUILD)/synth.done
	$(ORFS) do-floorplan
	cp $< $@

# Setup repair on the detailed placement; its database becomes 3_place.odb, which the tree starts from.
$(FLOW_BUILD)/place.done: $(FLOW_BUILD)/place.sum $(FLOW_BUILD)/floorplan.done
	$(ORFS) do-place
	$(ORFS) do-3_6_place_repair_timing
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $(ORFS_RESULTS)/3_place.odb
	DESIGN_DB=$(ORFS_RESULTS)/3_place.odb DESIGN_DEF=$(FLOW_BUILD)/srv6_gateway-placed.def \
		$(LAYPNR) -exit flow/export_def.tcl > $(FLOW_BUILD)/export_def.log 2>&1
	cp $< $@

# The stages after placement each start from the database that the stage before saved, so a new
# placement is picked up without running synthesis again. They load SLVT as well (LAYOUT_STAGE=late).
LATE_ORFS = $(ORFS) LAYOUT_STAGE=late

# Clock tree and timing repair
# laypnr's tree builder takes a bound on skew of its own, added to the options in flow/config.mk. Without
# it the local trees came out with 56.5 ps of skew after extraction on base, against 48.2 ps with it.
CTS_ARGS_BOUNDED = $(shell sed -n 's/^export CTS_ARGS = //p' flow/config.mk) -max_skew 30
$(FLOW_BUILD)/cts.done: $(FLOW_BUILD)/cts.sum $(FLOW_BUILD)/place.done
	$(LATE_ORFS) CTS_ARGS='$(CTS_ARGS_BOUNDED)' do-cts
	$(LATE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=4_report STAGE_DB=4_cts \
		> $(FLOW_BUILD)/cts_report.txt 2>&1
	sed -n '/^core_clk at SS/,$$p' $(FLOW_BUILD)/cts_report.txt
	cp $< $@

# Global route, then detailed route only if no gcell edge is short of physical tracks after the last
# iteration (overflow against the platform's 25% derated capacity alone is reported, not refused) and
# setup at global route is within ROUTE_WNS_FLOOR of being met.
GRT_LOG = $(FLOW_BUILD)/logs/asap7/srv6_gateway/$(REV)/5_1_grt.log
GRT_METRICS = $(FLOW_BUILD)/logs/asap7/srv6_gateway/$(REV)/5_1_grt.json
ROUTE_WNS_FLOOR = $(shell sed -n 's/^export ROUTE_WNS_FLOOR = //p' flow/config.mk)
$(FLOW_BUILD)/route.done: $(FLOW_BUILD)/route.sum $(FLOW_BUILD)/cts.done
	$(LATE_ORFS) do-5_1_grt
	python3 -c 'import json, re, sys; \
		last = re.findall(r"GRT-9038\] Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short", open(sys.argv[1]).read())[-1]; \
		m = json.load(open(sys.argv[2])); floor = float(sys.argv[3]); \
		setup = m["globalroute__timing__setup__ws"]; hold = m["globalroute__timing__hold__ws"]; \
		print(f"global route: overflow {last[0]} tracks on {last[1]} edges, {last[2]} edges short of tracks; " \
			f"setup {setup:.1f} ps, hold {hold:.1f} ps, floor {floor:.0f} ps"); \
		sys.exit(0 if int(last[2]) == 0 and setup >= floor else 1)' $(GRT_LOG) $(GRT_METRICS) $(ROUTE_WNS_FLOOR)
	$(LATE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# Metal fill, final report with extraction, GDS merge, and the DEF, netlist and SPEF for sign-off
$(FLOW_BUILD)/final.done: $(FLOW_BUILD)/final.sum $(FLOW_BUILD)/route.done
	$(LATE_ORFS) do-finish
	$(LATE_ORFS) do-gds
	for kind in def v spef gds; do cp $(ORFS_RESULTS)/6_final.$$kind $(FLOW_BUILD)/srv6_gateway-final.$$kind; done
	cp $< $@

# Picture of a stage's database (STAGE=2_floorplan or 3_place)
STAGE ?= 3_place
picture:
	DESIGN_DB=$(ORFS_RESULTS)/$(STAGE).odb DESIGN_DEF=$(FLOW_BUILD)/$(STAGE).def \
		$(LAYPNR) -exit flow/export_def.tcl > $(FLOW_BUILD)/export_def.log 2>&1
	DESIGN_DEF=$(FLOW_BUILD)/$(STAGE).def PICTURE=$(CURDIR)/build/flow/$(REV)-$(STAGE).png PLATFORM_DIR=$(PLATFORM_DIR) \
		QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

# Timing of the placed design
timing: $(FLOW_BUILD)/place.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing > $(FLOW_BUILD)/place_timing.txt 2>&1
	grep -E '^(wns|tns|worst|Violating)' $(FLOW_BUILD)/place_timing.txt
