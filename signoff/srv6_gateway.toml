include = ["signoff/srv6_gateway.limits.toml", "signoff/srv6_gateway.power.toml"]
name = "srv6_gateway-$variant"
design = "designs/srv6_gateway-$variant.json"

[vars]
variant = "base"

[files]
synth = "build/flow/$variant/synth/srv6_gateway.v"
def = "build/flow/$variant/srv6_gateway-final.def"
gds = "build/flow/$variant/srv6_gateway-final.gds"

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

# Undone design review fixes
# Row 1, pacing register frozen with the lane
[[fault]]
patch = "tests/cases/faults/review_01_pacing.patch"
fails = "bench:run/test=stalls"

# Row 2, reset through a frozen lane
[[fault]]
patch = "tests/cases/faults/review_02_reset_freeze.patch"
fails = "bench:run/test=core_reset"

# Row 3, duplicate selectors and options past the window
[[fault]]
patch = "tests/cases/faults/review_03_selectors_window.patch"
fails = "bench:run/test=walker"

# Row 5, write interlock for a frozen header
[[fault]]
patch = "tests/cases/faults/review_05_write_interlock.patch"
fails = "bench:run/test=interlock"

# Row 6, capture register of access reads
[[fault]]
patch = "tests/cases/faults/review_06_access_capture.patch"
fails = "bench:run/test=capture"

# Row 12, interlock marks only the headers between their reads
[[fault]]
patch = "tests/cases/faults/review_12_interlock_marking.patch"
fails = "bench:run/test=interlock"

# Row 13, freeze on an empty output
[[fault]]
patch = "tests/cases/faults/review_13_empty_output_freeze.patch"
fails = "bench:run/test=stalls"

# Row 14, APB reset cancels a waiting access
[[fault]]
patch = "tests/cases/faults/review_14_apb_reset_cancel.patch"
fails = "bench:run/test=apb_reset"

# Row 15, commit time-out with PSLVERR
[[fault]]
patch = "tests/cases/faults/review_15_commit_timeout.patch"
fails = "bench:run/test=interlock"

# Committed hand-off views, held to the ones just built
[[rebuilt]]
committed = "views/$variant/srv6_gateway.lef"
built = "build/views/$variant/srv6_gateway.lef"

[[rebuilt]]
committed = "views/$variant/srv6_gateway.func.sdc"
built = "build/views/$variant/srv6_gateway.func.sdc"

[[rebuilt]]
committed = "views/$variant/srv6_gateway.shift.sdc"
built = "build/views/$variant/srv6_gateway.shift.sdc"

[[rebuilt]]
committed = "views/$variant/srv6_gateway.pins.txt"
built = "build/views/$variant/srv6_gateway.pins.txt"
