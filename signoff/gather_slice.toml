# gather_slice: the gather-slice partition, placed four times in gather_engine
include = "signoff/gather_slice.limits.toml"
design = "designs/gather_slice.json"
patience = 2

[files]
synth = "build/gather_slice/results/asap7/gather_slice/base/1_2_yosys.v"
# The ECO's database: bank clock buffers and hold margin on the routed slice
odb = "build/gather_slice/results/asap7/gather_slice/eco/6_final.odb"
gds = "build/gather_slice/results/asap7/gather_slice/eco/6_final.gds"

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

# Supply feed points: the top's M7 straps (0.544 um, 8.64 um pitch) cross every M6 supply strap of the
# slice and join it there. The points are those crossings for the westmost slice (R0 at x = 1.104 um).
# The other copies differ only in where the crossings fall along the straps.
[power]
sources.VDD = [
    ["M6", 3.224, 2.544], ["M6", 11.864, 2.544], ["M6", 20.504, 2.544], ["M6", 29.144, 2.544], ["M6", 37.784, 2.544], ["M6", 46.424, 2.544], ["M6", 55.064, 2.544], ["M6", 63.704, 2.544], ["M6", 72.344, 2.544],
    ["M6", 3.224, 6.864], ["M6", 11.864, 6.864], ["M6", 20.504, 6.864], ["M6", 29.144, 6.864], ["M6", 37.784, 6.864], ["M6", 46.424, 6.864], ["M6", 55.064, 6.864], ["M6", 63.704, 6.864], ["M6", 72.344, 6.864],
    ["M6", 3.224, 11.184], ["M6", 11.864, 11.184], ["M6", 20.504, 11.184], ["M6", 29.144, 11.184], ["M6", 37.784, 11.184], ["M6", 46.424, 11.184], ["M6", 55.064, 11.184], ["M6", 63.704, 11.184], ["M6", 72.344, 11.184],
    ["M6", 3.224, 15.504], ["M6", 11.864, 15.504], ["M6", 20.504, 15.504], ["M6", 29.144, 15.504], ["M6", 37.784, 15.504], ["M6", 46.424, 15.504], ["M6", 55.064, 15.504], ["M6", 63.704, 15.504], ["M6", 72.344, 15.504],
    ["M6", 3.224, 19.824], ["M6", 11.864, 19.824], ["M6", 20.504, 19.824], ["M6", 29.144, 19.824], ["M6", 37.784, 19.824], ["M6", 46.424, 19.824], ["M6", 55.064, 19.824], ["M6", 63.704, 19.824], ["M6", 72.344, 19.824],
    ["M6", 3.224, 24.144], ["M6", 11.864, 24.144], ["M6", 20.504, 24.144], ["M6", 29.144, 24.144], ["M6", 37.784, 24.144], ["M6", 46.424, 24.144], ["M6", 55.064, 24.144], ["M6", 63.704, 24.144], ["M6", 72.344, 24.144],
    ["M6", 3.224, 28.464], ["M6", 11.864, 28.464], ["M6", 20.504, 28.464], ["M6", 29.144, 28.464], ["M6", 37.784, 28.464], ["M6", 46.424, 28.464], ["M6", 55.064, 28.464], ["M6", 63.704, 28.464], ["M6", 72.344, 28.464],
    ["M6", 3.224, 32.784], ["M6", 11.864, 32.784], ["M6", 20.504, 32.784], ["M6", 29.144, 32.784], ["M6", 37.784, 32.784], ["M6", 46.424, 32.784], ["M6", 55.064, 32.784], ["M6", 63.704, 32.784], ["M6", 72.344, 32.784],
    ["M6", 3.224, 37.104], ["M6", 11.864, 37.104], ["M6", 20.504, 37.104], ["M6", 29.144, 37.104], ["M6", 37.784, 37.104], ["M6", 46.424, 37.104], ["M6", 55.064, 37.104], ["M6", 63.704, 37.104], ["M6", 72.344, 37.104],
    ["M6", 3.224, 41.424], ["M6", 11.864, 41.424], ["M6", 20.504, 41.424], ["M6", 29.144, 41.424], ["M6", 37.784, 41.424], ["M6", 46.424, 41.424], ["M6", 55.064, 41.424], ["M6", 63.704, 41.424], ["M6", 72.344, 41.424],
    ["M6", 3.224, 45.744], ["M6", 11.864, 45.744], ["M6", 20.504, 45.744], ["M6", 29.144, 45.744], ["M6", 37.784, 45.744], ["M6", 46.424, 45.744], ["M6", 55.064, 45.744], ["M6", 63.704, 45.744], ["M6", 72.344, 45.744],
    ["M6", 3.224, 50.064], ["M6", 11.864, 50.064], ["M6", 20.504, 50.064], ["M6", 29.144, 50.064], ["M6", 37.784, 50.064], ["M6", 46.424, 50.064], ["M6", 55.064, 50.064], ["M6", 63.704, 50.064], ["M6", 72.344, 50.064],
    ["M6", 3.224, 54.384], ["M6", 11.864, 54.384], ["M6", 20.504, 54.384], ["M6", 29.144, 54.384], ["M6", 37.784, 54.384], ["M6", 46.424, 54.384], ["M6", 55.064, 54.384], ["M6", 63.704, 54.384], ["M6", 72.344, 54.384],
    ["M6", 3.224, 58.704], ["M6", 11.864, 58.704], ["M6", 20.504, 58.704], ["M6", 29.144, 58.704], ["M6", 37.784, 58.704], ["M6", 46.424, 58.704], ["M6", 55.064, 58.704], ["M6", 63.704, 58.704], ["M6", 72.344, 58.704],
    ["M6", 3.224, 63.024], ["M6", 11.864, 63.024], ["M6", 20.504, 63.024], ["M6", 29.144, 63.024], ["M6", 37.784, 63.024], ["M6", 46.424, 63.024], ["M6", 55.064, 63.024], ["M6", 63.704, 63.024], ["M6", 72.344, 63.024],
    ["M6", 3.224, 67.344], ["M6", 11.864, 67.344], ["M6", 20.504, 67.344], ["M6", 29.144, 67.344], ["M6", 37.784, 67.344], ["M6", 46.424, 67.344], ["M6", 55.064, 67.344], ["M6", 63.704, 67.344], ["M6", 72.344, 67.344],
    ["M6", 3.224, 71.664], ["M6", 11.864, 71.664], ["M6", 20.504, 71.664], ["M6", 29.144, 71.664], ["M6", 37.784, 71.664], ["M6", 46.424, 71.664], ["M6", 55.064, 71.664], ["M6", 63.704, 71.664], ["M6", 72.344, 71.664],
    ["M6", 3.224, 75.984], ["M6", 11.864, 75.984], ["M6", 20.504, 75.984], ["M6", 29.144, 75.984], ["M6", 37.784, 75.984], ["M6", 46.424, 75.984], ["M6", 55.064, 75.984], ["M6", 63.704, 75.984], ["M6", 72.344, 75.984],
    ["M6", 3.224, 80.304], ["M6", 11.864, 80.304], ["M6", 20.504, 80.304], ["M6", 29.144, 80.304], ["M6", 37.784, 80.304], ["M6", 46.424, 80.304], ["M6", 55.064, 80.304], ["M6", 63.704, 80.304], ["M6", 72.344, 80.304],
    ["M6", 3.224, 84.624], ["M6", 11.864, 84.624], ["M6", 20.504, 84.624], ["M6", 29.144, 84.624], ["M6", 37.784, 84.624], ["M6", 46.424, 84.624], ["M6", 55.064, 84.624], ["M6", 63.704, 84.624], ["M6", 72.344, 84.624],
]
sources.VSS = [
    ["M6", 2.136, 2.160], ["M6", 10.776, 2.160], ["M6", 19.416, 2.160], ["M6", 28.056, 2.160], ["M6", 36.696, 2.160], ["M6", 45.336, 2.160], ["M6", 53.976, 2.160], ["M6", 62.616, 2.160], ["M6", 71.256, 2.160],
    ["M6", 2.136, 6.480], ["M6", 10.776, 6.480], ["M6", 19.416, 6.480], ["M6", 28.056, 6.480], ["M6", 36.696, 6.480], ["M6", 45.336, 6.480], ["M6", 53.976, 6.480], ["M6", 62.616, 6.480], ["M6", 71.256, 6.480],
    ["M6", 2.136, 10.800], ["M6", 10.776, 10.800], ["M6", 19.416, 10.800], ["M6", 28.056, 10.800], ["M6", 36.696, 10.800], ["M6", 45.336, 10.800], ["M6", 53.976, 10.800], ["M6", 62.616, 10.800], ["M6", 71.256, 10.800],
    ["M6", 2.136, 15.120], ["M6", 10.776, 15.120], ["M6", 19.416, 15.120], ["M6", 28.056, 15.120], ["M6", 36.696, 15.120], ["M6", 45.336, 15.120], ["M6", 53.976, 15.120], ["M6", 62.616, 15.120], ["M6", 71.256, 15.120],
    ["M6", 2.136, 19.440], ["M6", 10.776, 19.440], ["M6", 19.416, 19.440], ["M6", 28.056, 19.440], ["M6", 36.696, 19.440], ["M6", 45.336, 19.440], ["M6", 53.976, 19.440], ["M6", 62.616, 19.440], ["M6", 71.256, 19.440],
    ["M6", 2.136, 23.760], ["M6", 10.776, 23.760], ["M6", 19.416, 23.760], ["M6", 28.056, 23.760], ["M6", 36.696, 23.760], ["M6", 45.336, 23.760], ["M6", 53.976, 23.760], ["M6", 62.616, 23.760], ["M6", 71.256, 23.760],
    ["M6", 2.136, 28.080], ["M6", 10.776, 28.080], ["M6", 19.416, 28.080], ["M6", 28.056, 28.080], ["M6", 36.696, 28.080], ["M6", 45.336, 28.080], ["M6", 53.976, 28.080], ["M6", 62.616, 28.080], ["M6", 71.256, 28.080],
    ["M6", 2.136, 32.400], ["M6", 10.776, 32.400], ["M6", 19.416, 32.400], ["M6", 28.056, 32.400], ["M6", 36.696, 32.400], ["M6", 45.336, 32.400], ["M6", 53.976, 32.400], ["M6", 62.616, 32.400], ["M6", 71.256, 32.400],
    ["M6", 2.136, 36.720], ["M6", 10.776, 36.720], ["M6", 19.416, 36.720], ["M6", 28.056, 36.720], ["M6", 36.696, 36.720], ["M6", 45.336, 36.720], ["M6", 53.976, 36.720], ["M6", 62.616, 36.720], ["M6", 71.256, 36.720],
    ["M6", 2.136, 41.040], ["M6", 10.776, 41.040], ["M6", 19.416, 41.040], ["M6", 28.056, 41.040], ["M6", 36.696, 41.040], ["M6", 45.336, 41.040], ["M6", 53.976, 41.040], ["M6", 62.616, 41.040], ["M6", 71.256, 41.040],
    ["M6", 2.136, 45.360], ["M6", 10.776, 45.360], ["M6", 19.416, 45.360], ["M6", 28.056, 45.360], ["M6", 36.696, 45.360], ["M6", 45.336, 45.360], ["M6", 53.976, 45.360], ["M6", 62.616, 45.360], ["M6", 71.256, 45.360],
    ["M6", 2.136, 49.680], ["M6", 10.776, 49.680], ["M6", 19.416, 49.680], ["M6", 28.056, 49.680], ["M6", 36.696, 49.680], ["M6", 45.336, 49.680], ["M6", 53.976, 49.680], ["M6", 62.616, 49.680], ["M6", 71.256, 49.680],
    ["M6", 2.136, 54.000], ["M6", 10.776, 54.000], ["M6", 19.416, 54.000], ["M6", 28.056, 54.000], ["M6", 36.696, 54.000], ["M6", 45.336, 54.000], ["M6", 53.976, 54.000], ["M6", 62.616, 54.000], ["M6", 71.256, 54.000],
    ["M6", 2.136, 58.320], ["M6", 10.776, 58.320], ["M6", 19.416, 58.320], ["M6", 28.056, 58.320], ["M6", 36.696, 58.320], ["M6", 45.336, 58.320], ["M6", 53.976, 58.320], ["M6", 62.616, 58.320], ["M6", 71.256, 58.320],
    ["M6", 2.136, 62.640], ["M6", 10.776, 62.640], ["M6", 19.416, 62.640], ["M6", 28.056, 62.640], ["M6", 36.696, 62.640], ["M6", 45.336, 62.640], ["M6", 53.976, 62.640], ["M6", 62.616, 62.640], ["M6", 71.256, 62.640],
    ["M6", 2.136, 66.960], ["M6", 10.776, 66.960], ["M6", 19.416, 66.960], ["M6", 28.056, 66.960], ["M6", 36.696, 66.960], ["M6", 45.336, 66.960], ["M6", 53.976, 66.960], ["M6", 62.616, 66.960], ["M6", 71.256, 66.960],
    ["M6", 2.136, 71.280], ["M6", 10.776, 71.280], ["M6", 19.416, 71.280], ["M6", 28.056, 71.280], ["M6", 36.696, 71.280], ["M6", 45.336, 71.280], ["M6", 53.976, 71.280], ["M6", 62.616, 71.280], ["M6", 71.256, 71.280],
    ["M6", 2.136, 75.600], ["M6", 10.776, 75.600], ["M6", 19.416, 75.600], ["M6", 28.056, 75.600], ["M6", 36.696, 75.600], ["M6", 45.336, 75.600], ["M6", 53.976, 75.600], ["M6", 62.616, 75.600], ["M6", 71.256, 75.600],
    ["M6", 2.136, 79.920], ["M6", 10.776, 79.920], ["M6", 19.416, 79.920], ["M6", 28.056, 79.920], ["M6", 36.696, 79.920], ["M6", 45.336, 79.920], ["M6", 53.976, 79.920], ["M6", 62.616, 79.920], ["M6", 71.256, 79.920],
    ["M6", 2.136, 84.240], ["M6", 10.776, 84.240], ["M6", 19.416, 84.240], ["M6", 28.056, 84.240], ["M6", 36.696, 84.240], ["M6", 45.336, 84.240], ["M6", 53.976, 84.240], ["M6", 62.616, 84.240], ["M6", 71.256, 84.240],
]
