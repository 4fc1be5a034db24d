# Linearizer top level, 1.25 GHz grade: limits taken from the specification
# and the grade's clock

kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at 1.125 GHz scaled with the clock
[power]
macro_mw = { fakeram_256x128 = 5.6 }

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Functional port budgets
[[timing.port]]
name = ["sample_in*"]
modes = ["func"]
input_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["tune_in*"]
modes = ["func"]
input_ns = [0.0, 0.489]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["sample_out*"]
modes = ["func"]
output_ns = [0.0, 0.444]
load_ff = 5.0

[[timing.port]]
name = ["ring_req", "ring_write", "ring_addr*", "ring_wdata*", "ring_ack", "ring_err", "ring_rdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan shift runs at the ring's rate, so test ports get the ring's budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and other functional ports
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload
[[goal]]
figure = "bench_blocks_per_cycle"
min = 1.0

# Outline of release 1.0, bounding box 262.496 x 507.303 um of the notched die
# (notch 65.624 x 169.101 um), kept so that the grade is a drop-in part
[[goal]]
figure = "die_area_um2"
min = 133164.0
max = 133166.0
