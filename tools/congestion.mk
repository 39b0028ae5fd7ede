# Congestion by floorplan region of one revision's placed design: make congestion REV=base|final
# laypnr routes the placed database in a session of its own, which saves nothing, and writes its guides and
# overflow report. The tables read the guides against the tracks of the placed DEF, and bin that report and
# the flow's last global-route report by the same regions.

CONGESTION_DIR ?= build/congestion/$(REV)
CONGESTION_THREADS ?= 4
CONGESTION_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CONGESTION_LOW = $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/config.mk)
CONGESTION_HIGH = $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/config.mk)
CONGESTION_LAYERS = MIN_ROUTING_LAYER=$(CONGESTION_LOW) MAX_ROUTING_LAYER=$(CONGESTION_HIGH) \
	MIN_CLK_ROUTING_LAYER=$(shell sed -n 's/^export MIN_CLK_ROUTING_LAYER *?= *//p' $(PLATFORM_DIR)/config.mk)
CONGESTION_ADJUSTMENT = $(shell sed -n 's/^set_global_routing_layer_adjustment .* \([0-9.]*\)$$/\1/p' $(PLATFORM_DIR)/fastroute.tcl)
CONGESTION_PLACED_DEF = $(FLOW_BUILD)/srv6_gateway-placed.def
CONGESTION_ROUTED_REPORT = $(FLOW_BUILD)/reports/asap7/srv6_gateway/$(REV)/congestion_post_recover_power.rpt

.PHONY: congestion
congestion:
	mkdir -p $(CONGESTION_DIR)
	start=$$(date +%s); \
	PLACED_DB=$(ORFS_RESULTS)/3_place.odb FASTROUTE_TCL=$(PLATFORM_DIR)/fastroute.tcl $(CONGESTION_LAYERS) \
	  GUIDE_FILE=$(CONGESTION_DIR)/placed.guide CONGESTION_REPORT=$(abspath $(CONGESTION_DIR))/placed-congestion.rpt \
	  $(LAYPNR) -threads $(CONGESTION_THREADS) -exit scripts/congestion_guides.tcl > $(CONGESTION_DIR)/guides.log 2>&1 \
	  || (tail -20 $(CONGESTION_DIR)/guides.log; false); \
	echo "global route of the placed design: $$(( $$(date +%s) - start )) s"
	grep -E 'Clock nets set aside|GRT-9010|GRT-9011|GRT-0303' $(CONGESTION_DIR)/guides.log
	$(PYTHON) scripts/congestion_regions.py estimate --def $(CONGESTION_PLACED_DEF) $(addprefix --lef ,$(CONGESTION_LEFS)) \
	  --guides $(CONGESTION_DIR)/placed.guide --layers $(CONGESTION_LOW)-$(CONGESTION_HIGH) \
	  --adjustment $(CONGESTION_ADJUSTMENT) --out $(CONGESTION_DIR)/$(REV)-congestion \
	  --title "Congestion of the placed $(REV) revision by region"
	$(PYTHON) scripts/congestion_regions.py overflow --def $(CONGESTION_PLACED_DEF) --nets-def $(FLOW_BUILD)/srv6_gateway-final.def \
	  $(addprefix --lef ,$(CONGESTION_LEFS)) --out $(CONGESTION_DIR)/$(REV)-overflow \
	  --title "Global-route overflow of the $(REV) revision by region" \
	  placed=$(CONGESTION_DIR)/placed-congestion.rpt routed=$(CONGESTION_ROUTED_REPORT)
