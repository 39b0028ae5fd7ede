include = ["signoff/srv6_gateway.limits.toml", "signoff/srv6_gateway.power.toml"]
name = "srv6_gateway-$variant-eco1"
design = "designs/srv6_gateway-$variant-eco1.json"

[vars]
variant = "base"

[files]
synth = "build/eco1/$variant/synth/srv6_gateway.v"
def = "build/eco1/$variant/srv6_gateway-eco1.def"
gds = "build/eco1/$variant/srv6_gateway-eco1.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Inputs that the function ignores
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at byte addresses, so address bits 1:0 are ignored"

# Per lane: byte 1 (O, C and reserved bits), byte 7 (reserved) and bits 7:5 of the first option's
# Length byte, which the header format leaves unused.
[[allow]]
what = "unread_input"
names = [
  "hdr_in_tdata[8]", "hdr_in_tdata[9]", "hdr_in_tdata[10]", "hdr_in_tdata[11]", "hdr_in_tdata[12]", "hdr_in_tdata[13]", "hdr_in_tdata[14]", "hdr_in_tdata[15]", "hdr_in_tdata[56]", "hdr_in_tdata[57]", "hdr_in_tdata[58]", "hdr_in_tdata[59]", "hdr_in_tdata[60]", "hdr_in_tdata[61]", "hdr_in_tdata[62]", "hdr_in_tdata[63]", "hdr_in_tdata[93]", "hdr_in_tdata[94]", "hdr_in_tdata[95]",
  "hdr_in_tdata[328]", "hdr_in_tdata[329]", "hdr_in_tdata[330]", "hdr_in_tdata[331]", "hdr_in_tdata[332]", "hdr_in_tdata[333]", "hdr_in_tdata[334]", "hdr_in_tdata[335]", "hdr_in_tdata[376]", "hdr_in_tdata[377]", "hdr_in_tdata[378]", "hdr_in_tdata[379]", "hdr_in_tdata[380]", "hdr_in_tdata[381]", "hdr_in_tdata[382]", "hdr_in_tdata[383]", "hdr_in_tdata[413]", "hdr_in_tdata[414]", "hdr_in_tdata[415]",
  "hdr_in_tdata[648]", "hdr_in_tdata[649]", "hdr_in_tdata[650]", "hdr_in_tdata[651]", "hdr_in_tdata[652]", "hdr_in_tdata[653]", "hdr_in_tdata[654]", "hdr_in_tdata[655]", "hdr_in_tdata[696]", "hdr_in_tdata[697]", "hdr_in_tdata[698]", "hdr_in_tdata[699]", "hdr_in_tdata[700]", "hdr_in_tdata[701]", "hdr_in_tdata[702]", "hdr_in_tdata[703]", "hdr_in_tdata[733]", "hdr_in_tdata[734]", "hdr_in_tdata[735]",
  "hdr_in_tdata[968]", "hdr_in_tdata[969]", "hdr_in_tdata[970]", "hdr_in_tdata[971]", "hdr_in_tdata[972]", "hdr_in_tdata[973]", "hdr_in_tdata[974]", "hdr_in_tdata[975]", "hdr_in_tdata[1016]", "hdr_in_tdata[1017]", "hdr_in_tdata[1018]", "hdr_in_tdata[1019]", "hdr_in_tdata[1020]", "hdr_in_tdata[1021]", "hdr_in_tdata[1022]", "hdr_in_tdata[1023]", "hdr_in_tdata[1053]", "hdr_in_tdata[1054]", "hdr_in_tdata[1055]",
]
reason = "Geneve header bits that carry no function in the gateway (O, C and reserved bits, and the unused top of the first option's Length byte)"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "port resets, each sampled by the reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_access_control.acknowledge", "core_reset"]
reason = "four-phase request and acknowledge, and the core reset status seen by the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_address", "u_apb_bridge.request_wdata", "u_access_control.response_data", "u_access_control.response_error"]
reason = "held while the request or the acknowledge is high, and loaded only after the synchronized edge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ECO 1 starts from the routed release 1.0 database of its revision. Cells stay as they are, and of
# the layers only the supply grid's (V7 to M9) stays: the old decode outputs that fed the stage 1
# registers are two-pin nets that cross the lane on M4 to M7, and both their ends change, so their wires
# are routed anew, and the ECO's wires and vias lie on M1 to M7.
[frozen]
start = "build/flow/$variant/srv6_gateway-final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "MPLS unicast as an inner protocol, made from spare cells in metal only"

# ECO targets: no cell added, removed, resized or moved, and no more nets routed anew than the
# nets whose pins change (about 265 in each revision: the cone's own nets, the window and old decode
# nets that it reconnects, and the tie nets of the spares that it uses)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# The RTL change undone: the MPLS run must fail
# The patch's paths run through build/, which patch does not follow as a link, so it is applied
# from inside build/.
[[fault]]
name = "eco1_mpls_undone"
build = "patch -s -p2 -d build < tests/cases/faults/eco1_mpls_undone.patch"
fails = "bench:run/test=mpls"

# Committed hand-off views of the ECO, held to the ones just built (make eco1-views)
[[rebuilt]]
committed = "views/$variant-eco1/srv6_gateway.lef"
built = "build/views/$variant-eco1/srv6_gateway.lef"

[[rebuilt]]
committed = "views/$variant-eco1/srv6_gateway.func.sdc"
built = "build/views/$variant-eco1/srv6_gateway.func.sdc"

[[rebuilt]]
committed = "views/$variant-eco1/srv6_gateway.shift.sdc"
built = "build/views/$variant-eco1/srv6_gateway.shift.sdc"

[[rebuilt]]
committed = "views/$variant-eco1/srv6_gateway.pins.txt"
built = "build/views/$variant-eco1/srv6_gateway.pins.txt"
