# The 1.25 GHz grade of the top, rebuilt at 800 ps with release 1.1's function
# The bump map is generated from the floorplan by scripts/gen_bumps.py (make bumps)
include = ["signoff/lin_top_1250.limits.toml", "signoff/lin_top.bumps.toml"]
design = "designs/lin_top_1250.json"

# Tile views: the routed tile's, or with -D those that the top's own flow
# writes from the placed tile
[vars]
tile_views = "build/flow/lin_tile_1250/views"

[files]
synth = "build/flow/lin_top_1250/results/asap7/lin_top/base/1_2_yosys.v"
odb = "build/flow/lin_top_1250/results/asap7/lin_top/base/6_final.odb"
gds = "build/flow/lin_top_1250/results/asap7/lin_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lin_top_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lin_top_1250.shift.sdc"]

# Scan ports in functional mode, with the budgets of the data ports of their
# domain, since a chain may start or end at any core or ring register
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_in[15]"]
modes = ["func"]
input_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]"]
modes = ["func"]
output_ns = [0.0, 0.444]
load_ff = 5.0

[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Table SRAMs, with the project's model in which a write replaces the word,
# as release 1.2's bench patches it
[[macro]]
name = "fakeram_256x128"
model = ["build/grade_1250/src/tb/models/fakeram_256x128.sv"]

# Hardened tile, 16 instances
[[macro]]
name = "lin_tile"
lef = "$tile_views/lin_tile.lef"
gds = "build/flow/lin_tile_1250/results/asap7/lin_tile/base/6_final.gds"
lib = { slow = "$tile_views/lin_tile_slow.lib", fast = "$tile_views/lin_tile_fast.lib", typical = "$tile_views/lin_tile_typical.lib" }

# Scan flops are swapped in and stitched by the flow
[[inserted]]
hold = { scan_en = 0, "lin_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports only; the flow swaps in scan flops and stitches the chains after synthesis, through the tiles' scan inputs, which the tiles read only with scan_en set"

# Outline, fixed at RTL freeze: the bounding box of the notched die
[[goal]]
figure = "die_width_um"
min = 262.496
max = 262.496

[[goal]]
figure = "die_height_um"
min = 507.303
max = 507.303

# Clock domain crossings between clk and ring_clk (specification, Clocks and
# resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_clip.clip_flag", "u_clip.clear_acknowledge", "u_ring.clear_request"]
reason = "two-stage synchronizers of the clip flag, and of the clip clear request and its acknowledge, which form a four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_coef_store.bypass_active", "u_coef_store.table_acknowledge", "u_coef_store.table_refused", "u_ring.control_bypass", "u_ring.control_sign", "u_ring.table_request"]
reason = "two-stage synchronizers of the bypass and sign bits, the table request and its acknowledge, refusal and bypass status"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.reset_out_n"]
reason = "ring reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.reset_out_n"]
reason = "core reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.reset_out_n"]
reason = "the core's synchronized reset, reported to the ring as core in reset through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_coef_store.table_read_data"]
to = ["u_ring.read_words"]
reason = "table read data, held until the ring takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring.table_select", "u_ring.table_write", "u_ring.table_write_data", "u_ring.table_address"]
to = ["u_coef_store.gen_sram[*].u_sram.u_macro.we_in", "u_coef_store.gen_sram[*].u_sram.u_macro.wd_in", "u_coef_store.gen_sram[*].u_sram.u_macro.addr_in", "u_coef_store.table_read_data"]
reason = "table select, write, address and data, held stable by the four-phase request and used by the core only after the synchronized request"

# The committed hand-off views of the grade (make grade-release) against the
# ones that make grade-top-handoff-views has just written
[[rebuilt]]
committed = "release/2.0/lin_top/lin_top.lef"
built = "build/handoff_1250/lin_top/lin_top.lef"

[[rebuilt]]
committed = "release/2.0/lin_top/lin_top_*.lib"
built = "build/handoff_1250/lin_top/lin_top_*.lib"

[[rebuilt]]
committed = "release/2.0/lin_top/lin_top.*.sdc"
built = "build/handoff_1250/lin_top/lin_top.*.sdc"
