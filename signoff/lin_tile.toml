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

# Port budgets of the tile, first figures until flat timing of the top gives
# the arrivals; the tile registers every input except advance at its boundary
[[timing.port]]
name = ["advance"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["coef*", "window*", "tag_bypass", "tag_sign*", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["result*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# Scan shift runs at 10 ns, so test ports get 4 ns as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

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

# Outline, fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 52.127
max = 52.127

[[goal]]
figure = "die_height_um"
min = 89.602
max = 89.602

# The committed hand-off views of this level (make release) against the ones
# that make tile-handoff-views has just written into build/handoff
[[rebuilt]]
committed = "release/lin_tile/lin_tile.lef"
built = "build/handoff/lin_tile/lin_tile.lef"

[[rebuilt]]
committed = "release/lin_tile/lin_tile_*.lib"
built = "build/handoff/lin_tile/lin_tile_*.lib"

[[rebuilt]]
committed = "release/lin_tile/lin_tile.*.sdc"
built = "build/handoff/lin_tile/lin_tile.*.sdc"
