# Layout flow settings for srv6_gateway, both revisions. The revision's netlist and folders come from the
# make include in tools/.

export DESIGN_NAME = srv6_gateway
export DESIGN_NICKNAME = srv6_gateway
export PLATFORM = asap7

export FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Libraries
# LVT is the first flavour, so registers, taps and tree buffers are LVT; RVT is there for the RTL's clock gates.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*
export SDC_FILE = $(FLOW_DIR)../constraints/release-1.0/func.sdc

# The platform assigns its own list after this file, so the list is marked override. DFFHQx4 has no scan
# twin, the HB delay cells stay barred until hold repair, and SDFH stays free for sizing after the swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*

# Floorplan
# Core 326.16 x 163.08 um, fixed at RTL freeze, in a die twice as wide as tall: 2.16 um margins east
# and west and 1.08 um north and south. The first placed base netlist held 14,381 um2 of standard cells
# and taps, and the 36 SRAMs take 28,090 um2, so this core gives 14,381 / (53,190 - 28,090) = 57.3% by
# the specification's definition. Rows (0.27 um) and sites (0.054 um) divide both sides; the SRAM slots
# sit on the 2.16 um grid, counted from the core, where rows and M4 tracks meet.
export DIE_AREA = 0 0 330.48 165.24
export CORE_AREA = 2.16 1.08 328.32 164.16
override export MAKE_TRACKS = $(FLOW_DIR)tracks.tcl
export MAX_ROUTING_LAYER = M7
export MIN_ROUTING_LAYER = M2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl

# Macros, taps, grid and pins
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)tapcell.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)post_pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)post_global_place.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)port_buffers.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)port_buffers.tcl

# Libraries from the clock tree on
# SLVT joins for the trunk, H-tree and local tree buffers and for timing repair, within the specification's
# share of cells. The placed database is left as it was, so clock_tree.tcl reads the SLVT LEF itself.
ifeq ($(LAYOUT_STAGE),late)
export ASAP7_USE_VT = LVT RVT SLVT
endif

# Clock tree
# clock_tree.tcl builds the trunk, the H-tree to 16 taps, the clock-gate copies and the free-running
# stages; the tree builder builds the local trees below the taps. Repair waits for post_cts.tcl, which
# reads the constraints of both modes again once the clock arrivals are known. Sign-off read hold at FF
# up to 15 ps worse than the flow on the input registers, which get a margin of their own.
export PRE_CTS_TCL = $(FLOW_DIR)clock_tree.tcl
# The tree builder sized the root of each gate's local tree by its load alone, down to BUFx4f with up
# to 71 ps of slew, and the sinks behind the slowest roots set the skew (58.4 ps on base in run 8).
# Every root is a BUFx12f instead (49.0 ps on the same placement).
export CTS_ARGS = -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)post_cts.tcl
export CONSTRAINTS_SDC = $(FLOW_DIR)../constraints/release-1.0/func.sdc
export SHIFT_SDC = $(FLOW_DIR)../constraints/release-1.0/shift.sdc
export SETUP_SLACK_MARGIN = 10
# Repair after the tree must not remove port buffers either, so its buffer removal is off.
export SKIP_BUFFER_REMOVAL = 1
export HOLD_SLACK_MARGIN = 8
export INPUT_HOLD_MARGIN = 15

# Global and detailed routing
# ASAP7 has no antenna rules. Detailed routing starts only when setup at global route is within
# ROUTE_WNS_FLOOR (ps) of being met.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
# The router also keeps the line-end rules of route_rules.lef, which the technology LEF states too
# narrowly for it; the hook that reads them stands with the other tool scripts.
export ROUTE_RULES_LEF = $(FLOW_DIR)route_rules.lef
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)../tools/route_rules.tcl
# Where the router ends with violations left, the hook calls it again from its own wires, and then
# repairs timing on the extracted routed design to these margins (ps). Setup gets more than before
# routing: the flow's reading of the north input paths came out 8 ps above sign-off's, and the ports'
# paths should keep a margin for the neighbours' budgets.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)../tools/route_close.tcl
export ROUTED_SETUP_MARGIN = 40
export ROUTED_HOLD_MARGIN = 8
export ROUTE_WNS_FLOOR = -25
