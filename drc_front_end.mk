# Whole-die DRC of the front-end, V0 and M1 rules of the platform's KLayout deck

# The rules run flat on each tile's own clipped layout, one KLayout job a tile, and each marker counts
# in the tile whose core holds its centre. The border is the widest reach of these rules:
# ACTIVE.LUP.1 sizes every device by 30 um to find a tap, where the others reach 0.11 um at most.
# The densest tiles of this die peak at about 4.6 GB in that rule's merge, so five jobs run at once.
FRONT_END_DIR = $(DRC_DIR)/front_end
FRONT_END_DECK = $(FRONT_END_DIR)/front_end.lydrc
FRONT_END_TILE = 55.08
FRONT_END_BORDER = 31
FRONT_END_JOBS = 5
FRONT_END_TIME_LIMIT = 9000
STOCK_GDS = $(DRC_DIR)/stock/results/asap7/gcd/base/6_final.gds
FRONT_END_TILES = $(PYTHON) scripts/drc_tiles.py --tile $(FRONT_END_TILE) --border $(FRONT_END_BORDER) \
	--jobs $(FRONT_END_JOBS) --time-limit $(FRONT_END_TIME_LIMIT)

.PHONY: drc-front-end drc-tiles-test

drc-front-end: $(FRONT_END_DIR)/stock.lyrdb $(foreach rev,$(REVISIONS),$(FRONT_END_DIR)/$(rev).lyrdb)
	status=0; \
	for rev in $(REVISIONS); do \
	  $(PYTHON) scripts/drc_markers.py --stock $(FRONT_END_DIR)/stock.lyrdb --pending signoff/pending --key drc_front_end_$$rev \
	    $(FRONT_END_DIR)/$$rev.lyrdb > $(FRONT_END_DIR)/$$rev.txt || status=1; \
	  cat $(FRONT_END_DIR)/$$rev.txt; \
	done; \
	exit $$status

# Deck copy: the sections from WELL to M1 with the layer and construction lines above them, flat,
# one thread, and without the deck's own tiles
$(FRONT_END_DECK): $(DRC_DECK)
	mkdir -p $(FRONT_END_DIR)
	sed -e '/^###   M2/,/^<\/text>/{/^<\/text>/!d}' -e '/^tiles(1000.um)/d' -e '/^tile_borders(1.um)/d' \
	  -e 's/^deep\r\?$$/flat/' -e 's/^threads(8)/threads(1)/' $< > $@.new
	for line in '^flat' '^threads(1)' '^###   WELL' '^###   GATE' '^### ACTIVE' '^###   LIG' '^###   V0' '^###   M1' '^</text>'; do \
	  grep -q "$$line" $@.new || { echo "$@: no line $$line"; exit 1; }; \
	done
	test "$$(grep -c 'sized(30.um).not_interacting' $@.new)" = 2
	! grep -q '^###   M2\|^###   V1\|^tiles(\|^tile_borders(\|^deep' $@.new
	mv $@.new $@

# Stock block first, then one revision at a time, so that no more than one set of jobs runs
$(FRONT_END_DIR)/stock.lyrdb: $(DRC_DIR)/stock.lyrdb $(FRONT_END_DECK) scripts/drc_tiles.py
	$(FRONT_END_TILES) --deck $(FRONT_END_DECK) --gds $(STOCK_GDS) --work $(FRONT_END_DIR)/stock \
	  --report $@ --summary $(FRONT_END_DIR)/stock.summary > $(FRONT_END_DIR)/stock.log 2>&1 || (tail -20 $(FRONT_END_DIR)/stock.log; false)

$(FRONT_END_DIR)/%.lyrdb: build/flow/%/srv6_gateway-final.gds $(FRONT_END_DECK) scripts/drc_tiles.py
	$(FRONT_END_TILES) --deck $(FRONT_END_DECK) --gds $< --work $(FRONT_END_DIR)/$* \
	  --report $@ --summary $(FRONT_END_DIR)/$*.summary > $(FRONT_END_DIR)/$*.log 2>&1 || (tail -30 $(FRONT_END_DIR)/$*.log; false)

$(FRONT_END_DIR)/base.lyrdb: | $(FRONT_END_DIR)/stock.lyrdb
$(FRONT_END_DIR)/final.lyrdb: | $(FRONT_END_DIR)/base.lyrdb

# The tile script on bad inputs: a file that is no layout, and a deck that writes no report
drc-tiles-test: $(FRONT_END_DECK) $(DRC_DIR)/stock.lyrdb
	! $(PYTHON) scripts/drc_tiles.py --deck $(FRONT_END_DECK) --gds tests/cases/drc_tiles/not_a_layout.gds --tile 50 --border 1 \
	  --jobs 1 --work $(FRONT_END_DIR)/test_layout --report $(FRONT_END_DIR)/test_layout.lyrdb --summary $(FRONT_END_DIR)/test_layout.summary \
	  > $(FRONT_END_DIR)/test_layout.log 2>&1
	grep -q '^FAIL drc_tiles: .*not_a_layout.gds' $(FRONT_END_DIR)/test_layout.log
	! $(PYTHON) scripts/drc_tiles.py --deck tests/cases/drc_tiles/no_report.drc --gds $(STOCK_GDS) --tile 50 --border 1 \
	  --jobs 1 --work $(FRONT_END_DIR)/test_report --report $(FRONT_END_DIR)/test_report.lyrdb --summary $(FRONT_END_DIR)/test_report.summary \
	  > $(FRONT_END_DIR)/test_report.log 2>&1
	grep -q '^FAIL drc_tiles: .*wrote no report' $(FRONT_END_DIR)/test_report.log
	@echo "PASS drc_tiles.py fails on a file that is no layout and on a job without a report"
