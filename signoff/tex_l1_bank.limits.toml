kind = "block"
kit = "asap7"
cells = 44000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 12420
