# The 1.25 GHz grade of the tile, rebuilt at 800 ps
include = "signoff/lin_tile_1250.limits.toml"
design = "designs/lin_tile_1250.json"

[files]
synth = "build/flow/lin_tile_1250/results/asap7/lin_tile/base/1_2_yosys.v"
odb = "build/flow/lin_tile_1250/results/asap7/lin_tile/base/6_final.odb"
gds = "build/flow/lin_tile_1250/results/asap7/lin_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lin_tile_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lin_tile_1250.shift.sdc"]

# Port budgets of the tile at 800 ps. The minimum input budgets come from
# the earliest arrivals at FF in flat timing (specification, 1.25 GHz grade).
[[timing.port]]
name = ["advance"]
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["coef*", "tag_bypass", "tag_sign*"]
modes = ["func"]
input_ns = [0.03, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["window*"]
modes = ["func"]
input_ns = [0.06, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.005, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.4]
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

# Scan shift runs at 10 ns, so test ports get 4 ns as at the top. The data
# and scan inputs keep their functional minimum budgets, because the top
# drives them from the same registers.
[[timing.port]]
name = ["coef*", "tag_bypass", "tag_sign*"]
modes = ["shift"]
input_ns = [0.03, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["window*"]
modes = ["shift"]
input_ns = [0.06, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.005, 4.0]
driver = "BUFx4_ASAP7_75t_R"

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

# The committed hand-off views of the grade (make grade-release) against the
# ones that make grade-tile-handoff-views has just written
[[rebuilt]]
committed = "release/2.0/lin_tile/lin_tile.lef"
built = "build/handoff_1250/lin_tile/lin_tile.lef"

[[rebuilt]]
committed = "release/2.0/lin_tile/lin_tile_*.lib"
built = "build/handoff_1250/lin_tile/lin_tile_*.lib"

[[rebuilt]]
committed = "release/2.0/lin_tile/lin_tile.*.sdc"
built = "build/handoff_1250/lin_tile/lin_tile.*.sdc"
