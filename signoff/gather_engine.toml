# gather_engine: the take and gather engine, top level with four gather_slice partitions
include = "signoff/gather_engine.limits.toml"
design = "designs/gather_engine.json"
patience = 4

[files]
synth = "build/gather_engine/results/asap7/gather_engine/base/1_2_yosys.v"
odb = "build/gather_engine/results/asap7/gather_engine/base/6_final.odb"
gds = "build/gather_engine/results/asap7/gather_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gather_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gather_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "gather_slice"
lef = "build/gather_slice/views/gather_slice.lef"
gds = "build/gather_slice/results/asap7/gather_slice/base/6_final.gds"
lib = { slow = "build/gather_slice/views/gather_slice_slow.lib", fast = "build/gather_slice/views/gather_slice_fast.lib", typical = "build/gather_slice/views/gather_slice_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside pins, each released through its own two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
