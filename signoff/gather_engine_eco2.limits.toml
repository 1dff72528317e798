# gather_engine_eco2: the top of release 1.2 with a second metal-only ECO (RTL bug fixes).
# The top's own limits hold unchanged; the goals at the end are the ECO's own targets.
kind = "block"
kit = "asap7"
# The sheet planned about 16,000 cells for the top's own logic. Its first synthesis gave about
# 59,000, most of it flip-flop storage in the reorder combiner (16 open rows) and the output FIFOs,
# and the specification's corrected plan is about 52,000 at 16 combiner rows. The setting keeps
# the usual margin over that plan.
cells = 64000
related_clocks = [["clk", "ctl_clk"]]

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["sel_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["off_*", "val_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_64x64 = 3.0

[[goal]]
figure = "bench_leaf_per_cycle"
min = 3.0

[[goal]]
figure = "bench_peak_beats_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: 326.16 x 189.00 um with the northeast notch; it never grows.
[[goal]]
figure = "die_area_um2"
max = 61644.25

# A metal-only change: every cell of the start database stays, with its size and place, and none is added.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
