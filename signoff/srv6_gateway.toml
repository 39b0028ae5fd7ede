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
