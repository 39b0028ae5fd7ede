# Hand-off views of a routed revision under build/views/REV: make views|pins|sram-hold REV=base|final
# laypnr reads the flow's routed database, one session a view and four threads each. make pins-compare
# holds both revisions' pins to the same places, and make views-commit copies the small views to views/REV.

REV ?= base
PYTHON ?= python3
VIEWS_DIR = build/views/$(REV)
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_TIMING = $(VIEWS_DIR)/timing
VIEWS_FINAL = build/flow/$(REV)/results/asap7/srv6_gateway/$(REV)/6_final
VIEWS_LAYPNR = $(shell command -v laypnr) -threads 4 -no_splash -exit
VIEWS_LAYPNR_HALF = $(shell command -v laypnr) -threads 2 -no_splash -exit
VIEWS_CORNERS = SS TT FF
VIEWS_SHIFT_CORNERS = SS FF
VIEWS_SDC = constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc
VIEWS_TCL = scripts/corner_libraries.tcl scripts/view_constraints.tcl
VIEWS_FINISH = $(PYTHON) scripts/finish_view.py

# Views are written from the last routed database; make final REV=... builds it, and this file never
# starts the flow.
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/srv6_gateway_$(corner).lib) \
	$(foreach corner,$(VIEWS_SHIFT_CORNERS),$(VIEWS_DIR)/srv6_gateway_shift_$(corner).lib)
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/srv6_gateway, .gds .odb .def .lef .v .pg.v .func.sdc .shift.sdc .pins.txt \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).spef)) $(VIEWS_LIBERTY)

# Each timing view against flat timing of the routed block, as mode:corner
VIEWS_TIMING_PAIRS = $(foreach corner,$(VIEWS_CORNERS),func:$(corner)) $(foreach corner,$(VIEWS_SHIFT_CORNERS),shift:$(corner))
VIEW_CHECK_MODE ?= func
VIEW_CHECK_CORNER ?= SS
VIEW_CHECK_LIB ?= $(VIEWS_DIR)/srv6_gateway$(if $(filter shift,$(VIEW_CHECK_MODE)),_shift)_$(VIEW_CHECK_CORNER).lib
VIEW_CHECK_NAME = $(VIEW_CHECK_MODE)_$(VIEW_CHECK_CORNER)
VIEW_CHECK_TABLE = $(VIEWS_TIMING)/$(basename $(notdir $(VIEW_CHECK_LIB)))_at_$(VIEW_CHECK_CORNER).txt

# Views that go into the repository. Each must stay under about 5 MB; the larger ones are named with
# their SHA-256 in MANIFEST.txt, which is committed with them.
VIEWS_COMMITTED = srv6_gateway.lef srv6_gateway.func.sdc srv6_gateway.shift.sdc srv6_gateway.pins.txt MANIFEST.txt
VIEWS_COMMIT_DIR ?= views/$(REV)
VIEWS_COMMIT_LIMIT = 5000000

.PHONY: views view-timing views-commit pins pins-compare sram-hold

views: $(VIEWS_FILES)
	TIMING_VIEWS="$(VIEWS_LIBERTY)" sta -no_init -no_splash -exit scripts/read_timing_views.tcl
	$(PYTHON) scripts/check_views.py --pins $(VIEWS_DIR)/srv6_gateway.pins.txt --lef $(VIEWS_DIR)/srv6_gateway.lef \
		--netlist $(VIEWS_DIR)/srv6_gateway.v --liberty $(VIEWS_LIBERTY) --written
	for pair in $(VIEWS_TIMING_PAIRS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view-timing REV=$(REV) \
	    VIEW_CHECK_MODE=$${pair%:*} VIEW_CHECK_CORNER=$${pair#*:} || exit 1; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sram-hold REV=$(REV) > $(VIEWS_LOGS)/sram_hold_table.log
	$(PYTHON) scripts/views_manifest.py $(REV) $(VIEWS_DIR) > $(VIEWS_DIR)/MANIFEST.txt.raw
	$(VIEWS_FINISH) $(VIEWS_DIR)/MANIFEST.txt.raw $(VIEWS_DIR)/MANIFEST.txt scripts/views_manifest.py $(REV)

# One timing view against flat timing of the routed block at one corner, the two sessions side by side
# with two threads each. VIEW_CHECK_LIB picks another view, which must then fail.
view-timing: $(VIEWS_FINAL).odb $(VIEWS_FINAL).spef $(VIEW_CHECK_LIB) $(VIEWS_DIR)/srv6_gateway.v \
		scripts/view_port_slacks.tcl $(VIEWS_TCL) $(VIEWS_SDC) | $(VIEWS_LOGS)
	mkdir -p $(VIEWS_TIMING)
	SLACK_MODE=$(VIEW_CHECK_MODE) SLACK_CORNER=$(VIEW_CHECK_CORNER) SLACK_DB=$(VIEWS_FINAL).odb SLACK_SPEF=$(VIEWS_FINAL).spef \
	  SLACK_TABLE=$(VIEWS_TIMING)/flat_$(VIEW_CHECK_NAME).txt $(VIEWS_LAYPNR_HALF) scripts/view_port_slacks.tcl \
	  > $(VIEWS_LOGS)/slacks_flat_$(VIEW_CHECK_NAME).log 2>&1 & flat=$$!; \
	SLACK_MODE=$(VIEW_CHECK_MODE) SLACK_CORNER=$(VIEW_CHECK_CORNER) SLACK_VIEW=$(VIEW_CHECK_LIB) \
	  SLACK_NETLIST=$(VIEWS_DIR)/srv6_gateway.v SLACK_TABLE=$(VIEW_CHECK_TABLE) $(VIEWS_LAYPNR_HALF) scripts/view_port_slacks.tcl \
	  > $(VIEWS_LOGS)/slacks_$(notdir $(VIEW_CHECK_TABLE:.txt=.log)) 2>&1; view_status=$$?; \
	wait $$flat; flat_status=$$?; \
	if [ $$flat_status -ne 0 ] || [ $$view_status -ne 0 ]; then \
	  tail -n 20 $(VIEWS_LOGS)/slacks_flat_$(VIEW_CHECK_NAME).log $(VIEWS_LOGS)/slacks_$(notdir $(VIEW_CHECK_TABLE:.txt=.log)); false; fi
	$(PYTHON) scripts/compare_view_timing.py $(VIEWS_TIMING)/flat_$(VIEW_CHECK_NAME).txt $(VIEW_CHECK_TABLE) \
		> $(VIEW_CHECK_TABLE:.txt=.compare); status=$$?; cat $(VIEW_CHECK_TABLE:.txt=.compare); exit $$status

# The small views, checked, into the repository. The files already carry the line that names their
# generator, so a rebuild gives the same bytes.
views-commit: views
	mkdir -p $(VIEWS_COMMIT_DIR)
	for name in $(VIEWS_COMMITTED); do \
	  size=$$(stat -c %s $(VIEWS_DIR)/$$name) || exit 1; \
	  if [ $$size -gt $(VIEWS_COMMIT_LIMIT) ]; then echo "$(VIEWS_DIR)/$$name has $$size bytes, over $(VIEWS_COMMIT_LIMIT)"; exit 1; fi; \
	  cp $(VIEWS_DIR)/$$name $(VIEWS_COMMIT_DIR)/$$name || exit 1; \
	done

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
# The merge stamps the GDS with the time it ran, so the view's dates are set to zero to keep its
# SHA-256 in the committed manifest true of every rebuild.
$(VIEWS_DIR)/srv6_gateway.gds: $(VIEWS_FINAL).gds scripts/gds_fixed_dates.py | $(VIEWS_LOGS)
	$(PYTHON) scripts/gds_fixed_dates.py $< $@

# The routed database, for the level that takes the block and for ECOs, and the same as DEF, since
# laypnr's database format is newer than the one that OpenROAD reads
$(VIEWS_DIR)/srv6_gateway.odb: $(VIEWS_FINAL).odb | $(VIEWS_LOGS)
	cp $< $@
$(VIEWS_DIR)/srv6_gateway.def: $(VIEWS_FINAL).def | $(VIEWS_LOGS)
	cp $< $@

$(VIEWS_DIR)/srv6_gateway.pins.txt: $(VIEWS_FINAL).odb scripts/write_pin_table.tcl scripts/finish_view.py | $(VIEWS_LOGS)
	PIN_DB=$< PIN_TABLE=$@.raw $(VIEWS_LAYPNR) scripts/write_pin_table.tcl > $(VIEWS_LOGS)/pins.log 2>&1 \
		|| (tail -20 $(VIEWS_LOGS)/pins.log; false)
	$(VIEWS_FINISH) $@.raw $@ scripts/write_pin_table.tcl $(REV)

$(VIEWS_DIR)/srv6_gateway.lef $(VIEWS_DIR)/srv6_gateway.pg.v &: $(VIEWS_FINAL).odb scripts/write_block_views.tcl scripts/finish_view.py | $(VIEWS_LOGS)
	VIEW_DB=$< VIEW_LEF=$(VIEWS_DIR)/srv6_gateway.lef.raw VIEW_NETLIST=$(VIEWS_DIR)/srv6_gateway.pg.v \
		$(VIEWS_LAYPNR) scripts/write_block_views.tcl > $(VIEWS_LOGS)/block.log 2>&1 || (tail -20 $(VIEWS_LOGS)/block.log; false)
	$(VIEWS_FINISH) $(VIEWS_DIR)/srv6_gateway.lef.raw $(VIEWS_DIR)/srv6_gateway.lef scripts/write_block_views.tcl $(REV)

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

# Timing, one session a mode and corner with that corner's libraries alone
VIEWS_LIB_INPUTS = $(VIEWS_FINAL).odb $(VIEWS_FINAL).spef scripts/write_timing_view.tcl scripts/finish_view.py $(VIEWS_TCL) $(VIEWS_SDC)

$(VIEWS_DIR)/srv6_gateway_shift_%.lib: $(VIEWS_LIB_INPUTS) | $(VIEWS_LOGS)
	VIEW_MODE=shift VIEW_CORNER=$* VIEW_DB=$(VIEWS_FINAL).odb VIEW_SPEF=$(VIEWS_FINAL).spef VIEW_LIB=$@.raw \
		$(VIEWS_LAYPNR) scripts/write_timing_view.tcl > $(VIEWS_LOGS)/timing_shift_$*.log 2>&1 \
		|| (tail -20 $(VIEWS_LOGS)/timing_shift_$*.log; false)
	$(VIEWS_FINISH) $@.raw $@ scripts/write_timing_view.tcl $(REV)

$(VIEWS_DIR)/srv6_gateway_%.lib: $(VIEWS_LIB_INPUTS) | $(VIEWS_LOGS)
	VIEW_MODE=func VIEW_CORNER=$* VIEW_DB=$(VIEWS_FINAL).odb VIEW_SPEF=$(VIEWS_FINAL).spef VIEW_LIB=$@.raw \
		$(VIEWS_LAYPNR) scripts/write_timing_view.tcl > $(VIEWS_LOGS)/timing_$*.log 2>&1 || (tail -20 $(VIEWS_LOGS)/timing_$*.log; false)
	$(VIEWS_FINISH) $@.raw $@ scripts/write_timing_view.tcl $(REV)

$(VIEWS_DIR)/srv6_gateway.%.sdc: $(VIEWS_FINAL).odb $(VIEWS_FINAL).spef scripts/write_sdc_view.tcl scripts/finish_view.py $(VIEWS_TCL) $(VIEWS_SDC) | $(VIEWS_LOGS)
	VIEW_MODE=$* VIEW_DB=$(VIEWS_FINAL).odb VIEW_SPEF=$(VIEWS_FINAL).spef VIEW_SDC=$@.raw \
		$(VIEWS_LAYPNR) scripts/write_sdc_view.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS_LOGS)/sdc_$*.log; false)
	$(VIEWS_FINISH) $@.raw $@ scripts/write_sdc_view.tcl $(REV)
