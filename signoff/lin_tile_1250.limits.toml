# Linearizer tile, 1.25 GHz grade: limits taken from the specification
# and the grade's clock

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline of release 1.0, 52.127 x 89.602 um, kept so that the grade is a
# drop-in part
[[goal]]
figure = "die_area_um2"
min = 4670.0
max = 4671.0
