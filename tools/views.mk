# Hand-off views of a routed revision under build/views/REV: make views|pins|sram-hold REV=base|final
# laypnr reads the flow's routed database, one session a view and four threads each. make pins-compare
# holds both revisions' pins to the same places.

REV ?= base
PYTHON ?= python3
VIEWS_DIR = build/views/$(REV)
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_FINAL = build/flow/$(REV)/results/asap7/srv6_gateway/$(REV)/6_final
VIEWS_LAYPNR = $(shell command -v laypnr) -threads 4 -no_splash -exit
VIEWS_CORNERS = SS TT FF
VIEWS_SDC = constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc
VIEWS_TCL = scripts/corner_libraries.tcl scripts/view_constraints.tcl

# Views are written from the last routed database; make final REV=... builds it, and this file never
# starts the flow.
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/srv6_gateway, .gds .odb .lef .v .pg.v .func.sdc .shift.sdc .pins.txt \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: views pins pins-compare sram-hold

views: $(VIEWS_FILES)
	TIMING_VIEWS="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/srv6_gateway_$(corner).lib)" \
		sta -no_init -no_splash -exit scripts/read_timing_views.tcl
	$(PYTHON) scripts/check_views.py --pins $(VIEWS_DIR)/srv6_gateway.pins.txt --lef $(VIEWS_DIR)/srv6_gateway.lef \
		--netlist $(VIEWS_DIR)/srv6_gateway.v --liberty $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/srv6_gateway_$(corner).lib)
	$(PYTHON) scripts/views_manifest.py $(REV) $(VIEWS_DIR) > $(VIEWS_DIR)/MANIFEST.txt

pins: $(VIEWS_DIR)/srv6_gateway.pins.txt

pins-compare:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pins REV=base
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pins REV=final
	mkdir -p build/pins
	$(PYTHON) scripts/check_pins.py build/views/base/srv6_gateway.pins.txt build/views/final/srv6_gateway.pins.txt \
		> build/pins/compare.txt; status=$$?; cat build/pins/compare.txt; exit $$status

sram-hold: $(VIEWS_FINAL).odb $(VIEWS_FINAL).spef $(VIEWS_TCL) scripts/sram_hold_report.tcl | $(VIEWS_LOGS)
	HOLD_DB=$(VIEWS_FINAL).odb HOLD_SPEF=$(VIEWS_FINAL).spef $(VIEWS_LAYPNR) scripts/sram_hold_report.tcl \
		> $(VIEWS_LOGS)/sram_hold.log 2>&1 || (tail -20 $(VIEWS_LOGS)/sram_hold.log; false)
	sed -n '/^Hold buffers between/,$$p' $(VIEWS_LOGS)/sram_hold.log | tee $(VIEWS_DIR)/sram_hold.txt

$(VIEWS_LOGS):
	mkdir -p $@

# Layout
$(VIEWS_DIR)/srv6_gateway.gds: $(VIEWS_FINAL).gds | $(VIEWS_LOGS)
	cp $< $@

# The routed database, for the level that takes the block and for ECOs
$(VIEWS_DIR)/srv6_gateway.odb: $(VIEWS_FINAL).odb | $(VIEWS_LOGS)
	cp $< $@

$(VIEWS_DIR)/srv6_gateway.pins.txt: $(VIEWS_FINAL).odb scripts/write_pin_table.tcl | $(VIEWS_LOGS)
	PIN_DB=$< PIN_TABLE=$@ $(VIEWS_LAYPNR) scripts/write_pin_table.tcl > $(VIEWS_LOGS)/pins.log 2>&1 \
		|| (tail -20 $(VIEWS_LOGS)/pins.log; false)

$(VIEWS_DIR)/srv6_gateway.lef $(VIEWS_DIR)/srv6_gateway.pg.v &: $(VIEWS_FINAL).odb scripts/write_block_views.tcl | $(VIEWS_LOGS)
	VIEW_DB=$< VIEW_LEF=$(VIEWS_DIR)/srv6_gateway.lef VIEW_NETLIST=$(VIEWS_DIR)/srv6_gateway.pg.v \
		$(VIEWS_LAYPNR) scripts/write_block_views.tcl > $(VIEWS_LOGS)/block.log 2>&1 || (tail -20 $(VIEWS_LOGS)/block.log; false)

$(VIEWS_DIR)/srv6_gateway.v: $(VIEWS_FINAL).odb scripts/write_netlist.tcl | $(VIEWS_LOGS)
	DESIGN_DB=$< NETLIST_FILE=$@ $(VIEWS_LAYPNR) scripts/write_netlist.tcl > $(VIEWS_LOGS)/netlist.log 2>&1 \
		|| (tail -20 $(VIEWS_LOGS)/netlist.log; false)

# Parasitics
# The platform has one set of extraction rules, so the flow's one SPEF serves every corner; the corner
# names are links to one copy.
$(VIEWS_DIR)/srv6_gateway.spef: $(VIEWS_FINAL).spef | $(VIEWS_LOGS)
	cp $< $@
$(VIEWS_DIR)/srv6_gateway_%.spef: $(VIEWS_DIR)/srv6_gateway.spef
	ln -f $< $@

# Timing, one session a corner with that corner's libraries alone
$(VIEWS_DIR)/srv6_gateway_%.lib: $(VIEWS_FINAL).odb $(VIEWS_FINAL).spef scripts/write_timing_view.tcl $(VIEWS_TCL) $(VIEWS_SDC) | $(VIEWS_LOGS)
	VIEW_CORNER=$* VIEW_DB=$(VIEWS_FINAL).odb VIEW_SPEF=$(VIEWS_FINAL).spef VIEW_LIB=$@ \
		$(VIEWS_LAYPNR) scripts/write_timing_view.tcl > $(VIEWS_LOGS)/timing_$*.log 2>&1 || (tail -20 $(VIEWS_LOGS)/timing_$*.log; false)

$(VIEWS_DIR)/srv6_gateway.%.sdc: $(VIEWS_FINAL).odb $(VIEWS_FINAL).spef scripts/write_sdc_view.tcl $(VIEWS_TCL) $(VIEWS_SDC) | $(VIEWS_LOGS)
	VIEW_MODE=$* VIEW_DB=$(VIEWS_FINAL).odb VIEW_SPEF=$(VIEWS_FINAL).spef VIEW_SDC=$@ \
		$(VIEWS_LAYPNR) scripts/write_sdc_view.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS_LOGS)/sdc_$*.log; false)
