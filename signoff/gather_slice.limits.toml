# gather_slice: the gather-slice partition, placed four times in gather_engine
kind = "block"
kit = "asap7"
# The sheet planned about 22,000 cells for the slice. At the largest accepted queue depth (48) it
# synthesizes to about 5,600, and the specification's corrected plan is that figure. The setting
# keeps the usual margin over that plan.
cells = 11200

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 7.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 3.0

# Outline fixed at RTL freeze: 74.76 x 88.56 um, sized for 54% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 6620.75
