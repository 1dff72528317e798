# gather_slice: the gather-slice partition, placed four times in gather_engine
include = "signoff/gather_slice.limits.toml"
design = "designs/gather_slice.json"
patience = 2

[files]
synth = "build/gather_slice/results/asap7/gather_slice/base/1_2_yosys.v"
odb = "build/gather_slice/results/asap7/gather_slice/base/6_final.odb"
gds = "build/gather_slice/results/asap7/gather_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gather_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gather_slice_shift.sdc"]

# Partition port budgets: every port is registered on both sides of the boundary,
# so each side gets half of the period.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Not in the slice's layout: the top-level bench that tests the slice also builds the reorder
# buffer, whose macro model has to be named here.
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
