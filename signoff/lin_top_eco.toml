# Release 1.1: the clip flag as a functional ECO on the routed top of release 1.0
# The bump map is generated from the floorplan by scripts/gen_bumps.py (make bumps)
include = ["signoff/lin_top.limits.toml", "signoff/lin_top.bumps.toml"]
design = "designs/lin_top_eco.json"

# Tile views: the routed tile's, or with -D those that the top's own flow
# writes from the placed tile
[vars]
tile_views = "build/flow/lin_tile/views"

[files]
synth = "build/flow/lin_top/results/asap7/lin_top/eco/1_2_yosys.v"
odb = "build/flow/lin_top/results/asap7/lin_top/eco/6_final.odb"
gds = "build/flow/lin_top/results/asap7/lin_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lin_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lin_top.shift.sdc"]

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

# Table SRAMs, with the project's model in which a write replaces the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Hardened tile, 16 instances
[[macro]]
name = "lin_tile"
lef = "$tile_views/lin_tile.lef"
gds = "build/flow/lin_tile/results/asap7/lin_tile/base/6_final.gds"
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

# Size of the ECO, from its stages: 326 cells of the new cones, 227 BUFx2
# port-tap buffers beside the drivers of release nets that reach output
# ports, 81 buffers on new connections over 100 um and 92 hold buffers on new
# data and scan inputs; 34 cells of the old cones removed; no existing cell
# moved. The route is the guided route of design review E8, in which the
# detailed router draws the whole top again along the release's global
# routes and the held-net route's splice, so every signal and clock net is
# rerouted: the 29,034 of the ECO's database and the 34 nets of the old
# cones, which are gone.
[[goal]]
figure = "cells_added"
max = 726

[[goal]]
figure = "cells_removed"
max = 34

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 29068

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

# Hand-off views of release 1.1, as make eco-handoff-views writes them: the
# top's views of the ECO, and the tile's, which the ECO leaves unchanged
[[rebuilt]]
committed = "release/1.1/lin_top/lin_top.lef"
built = "build/handoff_eco/lin_top/lin_top.lef"

[[rebuilt]]
committed = "release/1.1/lin_top/lin_top_*.lib"
built = "build/handoff_eco/lin_top/lin_top_*.lib"

[[rebuilt]]
committed = "release/1.1/lin_top/lin_top.*.sdc"
built = "build/handoff_eco/lin_top/lin_top.*.sdc"

[[rebuilt]]
committed = "release/lin_tile/lin_tile.lef"
built = "build/handoff_eco/lin_tile/lin_tile.lef"

[[rebuilt]]
committed = "release/lin_tile/lin_tile_*.lib"
built = "build/handoff_eco/lin_tile/lin_tile_*.lib"

[[rebuilt]]
committed = "release/lin_tile/lin_tile.*.sdc"
built = "build/handoff_eco/lin_tile/lin_tile.*.sdc"

# The ECO against the routed top of release 1.0: the same ports, pins, pin
# order and outline, every cell of the release where it was, and the clock
# tree with no cell added or moved but the new flops on existing leaves.
# The excepted names are the 34 cells of the old cones that make
# eco-netlist removes (its 7_1_netlist_removed.txt), and the 9 new flops.
[frozen]
start = "build/flow/lin_top/results/asap7/lin_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "place10917", "u_ring._3735_", "u_ring._3736_", "u_ring._3737_", "u_ring._3738_",
  "u_ring._3739_", "u_ring._3740_", "u_ring._3741_", "u_ring._3743_", "u_ring._3744_",
  "u_ring._3745_", "u_ring._3746_", "u_ring._3747_", "u_ring._3748_", "u_ring._3749_",
  "u_ring._3750_", "u_ring._4233_", "u_ring._4234_", "u_ring._4235_", "u_ring._4236_",
  "u_ring._4237_", "u_ring._4239_", "u_ring._4240_", "u_ring._4241_", "u_ring._4242_",
  "u_ring._4243_", "u_ring._4244_", "u_ring._4246_", "u_ring._4247_", "u_ring._4249_",
  "u_ring._4250_", "u_ring._4251_", "wire19008", "wire19015",
  "u_clip.at_rail_seen[0]$_DFF_P_", "u_clip.at_rail_seen[1]$_DFF_P_",
  "u_clip.at_rail_seen[2]$_DFF_P_", "u_clip.at_rail_seen[3]$_DFF_P_",
  "u_clip.at_rail_seen[4]$_DFF_P_", "u_clip.at_rail_seen[5]$_DFF_P_",
  "u_clip.at_rail_seen[6]$_DFF_P_", "u_clip.at_rail_seen[7]$_DFF_P_",
  "u_clip.at_rail_seen[8]$_DFF_P_", "u_clip.at_rail_seen[9]$_DFF_P_",
  "u_clip.at_rail_seen[10]$_DFF_P_", "u_clip.at_rail_seen[11]$_DFF_P_",
  "u_clip.at_rail_seen[12]$_DFF_P_", "u_clip.at_rail_seen[13]$_DFF_P_",
  "u_clip.at_rail_seen[14]$_DFF_P_", "u_clip.at_rail_seen[15]$_DFF_P_",
  "u_clip.valid_seen$_SDFF_PN0_",
  "u_clip.clear_acknowledge$_SDFF_PN0_", "u_clip.clip_flag$_SDFF_PN0_",
  "u_clip.u_request_sync.data_out$_DFF_P_",
  "u_clip.u_request_sync.first_stage$_DFF_P_", "u_ring.clear_request$_SDFFE_PN0P_",
  "u_ring.u_clear_acknowledge_sync.data_out$_DFF_P_",
  "u_ring.u_clear_acknowledge_sync.first_stage$_DFF_P_",
  "u_ring.u_clip_sync.data_out$_DFF_P_", "u_ring.u_clip_sync.first_stage$_DFF_P_"
]
reason = "the changed cones of ring_ack, ring_err and ring_rdata[0] replace 34 cells of the release, and the clip flag's 26 new flops are joined to existing clock leaves, which adds them to the clock tree's sinks"
