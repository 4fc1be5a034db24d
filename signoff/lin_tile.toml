include = "signoff/lin_tile.limits.toml"
design = "designs/lin_tile.json"

[files]
synth = "build/flow/lin_tile/results/asap7/lin_tile/base/1_2_yosys.v"
odb = "build/flow/lin_tile/results/asap7/lin_tile/base/6_final.odb"
gds = "build/flow/lin_tile/results/asap7/lin_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lin_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lin_tile.shift.sdc"]

# Scan flops are swapped in and stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports only; the flow swaps in scan flops and stitches the chains after synthesis"

# The top's SRAMs stand in the bench around the tile
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
