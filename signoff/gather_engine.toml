# gather_engine: the take and gather engine, top level with four gather_slice partitions
include = "signoff/gather_engine.limits.toml"
design = "designs/gather_engine.json"
patience = 4

# The flow's results; -D results=FOLDER judges a copy of another run
[vars]
results = "build/gather_engine/results/asap7/gather_engine/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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
gds = "build/gather_slice/results/asap7/gather_slice/eco/6_final.gds"
lib = { slow = "build/gather_slice/views/gather_slice_slow.lib", fast = "build/gather_slice/views/gather_slice_fast.lib", typical = "build/gather_slice/views/gather_slice_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside pins, each released through its own two-stage synchronizer"

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wstrb"]
reason = "the registers are whole 32-bit words: the byte offset within a word is not decoded and writes ignore wstrb (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]",
         "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]",
         "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]",
         "axil_wdata[30]", "axil_wdata[31]"]
reason = "no writable register field reaches above bit 14, and unlisted bits ignore writes (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["sel_tkeep[1]", "sel_tkeep[2]", "sel_tkeep[3]", "sel_tkeep[5]", "sel_tkeep[6]", "sel_tkeep[7]",
         "sel_tkeep[9]", "sel_tkeep[10]", "sel_tkeep[11]", "sel_tkeep[13]", "sel_tkeep[14]", "sel_tkeep[15]"]
reason = "a lane is qualified by sel_tkeep[4j] alone, since each group of four bits must be all ones or all zeros (interface, selection input)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Supply feed points for the IR drop analysis
# The chip's bumps stand in rows 50 um apart (y = 25, 75, 125 and 175 um), VDD at x = 25 + 50i um and
# VSS between them at x = 50 + 50i um, none over the notch. Each 16 um bump lands on the one M9 strap
# of its rail that it covers, fed at the bump's centre and 6 um either side along the strap.
[power]
sources.VDD = [
    ["M9", 25.88, 19.0], ["M9", 25.88, 25.0], ["M9", 25.88, 31.0],
    ["M9", 77.72, 19.0], ["M9", 77.72, 25.0], ["M9", 77.72, 31.0],
    ["M9", 129.56, 19.0], ["M9", 129.56, 25.0], ["M9", 129.56, 31.0],
    ["M9", 181.40, 19.0], ["M9", 181.40, 25.0], ["M9", 181.40, 31.0],
    ["M9", 233.24, 19.0], ["M9", 233.24, 25.0], ["M9", 233.24, 31.0],
    ["M9", 267.80, 19.0], ["M9", 267.80, 25.0], ["M9", 267.80, 31.0],
    ["M9", 319.64, 19.0], ["M9", 319.64, 25.0], ["M9", 319.64, 31.0],
    ["M9", 25.88, 69.0], ["M9", 25.88, 75.0], ["M9", 25.88, 81.0],
    ["M9", 77.72, 69.0], ["M9", 77.72, 75.0], ["M9", 77.72, 81.0],
    ["M9", 129.56, 69.0], ["M9", 129.56, 75.0], ["M9", 129.56, 81.0],
    ["M9", 181.40, 69.0], ["M9", 181.40, 75.0], ["M9", 181.40, 81.0],
    ["M9", 233.24, 69.0], ["M9", 233.24, 75.0], ["M9", 233.24, 81.0],
    ["M9", 267.80, 69.0], ["M9", 267.80, 75.0], ["M9", 267.80, 81.0],
    ["M9", 319.64, 69.0], ["M9", 319.64, 75.0], ["M9", 319.64, 81.0],
    ["M9", 25.88, 119.0], ["M9", 25.88, 125.0], ["M9", 25.88, 131.0],
    ["M9", 77.72, 119.0], ["M9", 77.72, 125.0], ["M9", 77.72, 131.0],
    ["M9", 129.56, 119.0], ["M9", 129.56, 125.0], ["M9", 129.56, 131.0],
    ["M9", 181.40, 119.0], ["M9", 181.40, 125.0], ["M9", 181.40, 131.0],
    ["M9", 25.88, 169.0], ["M9", 25.88, 175.0], ["M9", 25.88, 181.0],
    ["M9", 77.72, 169.0], ["M9", 77.72, 175.0], ["M9", 77.72, 181.0],
    ["M9", 129.56, 169.0], ["M9", 129.56, 175.0], ["M9", 129.56, 181.0],
    ["M9", 181.40, 169.0], ["M9", 181.40, 175.0], ["M9", 181.40, 181.0],
]
sources.VSS = [
    ["M9", 57.24, 19.0], ["M9", 57.24, 25.0], ["M9", 57.24, 31.0],
    ["M9", 91.80, 19.0], ["M9", 91.80, 25.0], ["M9", 91.80, 31.0],
    ["M9", 143.64, 19.0], ["M9", 143.64, 25.0], ["M9", 143.64, 31.0],
    ["M9", 195.48, 19.0], ["M9", 195.48, 25.0], ["M9", 195.48, 31.0],
    ["M9", 247.32, 19.0], ["M9", 247.32, 25.0], ["M9", 247.32, 31.0],
    ["M9", 299.16, 19.0], ["M9", 299.16, 25.0], ["M9", 299.16, 31.0],
    ["M9", 57.24, 69.0], ["M9", 57.24, 75.0], ["M9", 57.24, 81.0],
    ["M9", 91.80, 69.0], ["M9", 91.80, 75.0], ["M9", 91.80, 81.0],
    ["M9", 143.64, 69.0], ["M9", 143.64, 75.0], ["M9", 143.64, 81.0],
    ["M9", 195.48, 69.0], ["M9", 195.48, 75.0], ["M9", 195.48, 81.0],
    ["M9", 247.32, 69.0], ["M9", 247.32, 75.0], ["M9", 247.32, 81.0],
    ["M9", 299.16, 69.0], ["M9", 299.16, 75.0], ["M9", 299.16, 81.0],
    ["M9", 57.24, 119.0], ["M9", 57.24, 125.0], ["M9", 57.24, 131.0],
    ["M9", 91.80, 119.0], ["M9", 91.80, 125.0], ["M9", 91.80, 131.0],
    ["M9", 143.64, 119.0], ["M9", 143.64, 125.0], ["M9", 143.64, 131.0],
    ["M9", 195.48, 119.0], ["M9", 195.48, 125.0], ["M9", 195.48, 131.0],
    ["M9", 57.24, 169.0], ["M9", 57.24, 175.0], ["M9", 57.24, 181.0],
    ["M9", 91.80, 169.0], ["M9", 91.80, 175.0], ["M9", 91.80, 181.0],
    ["M9", 143.64, 169.0], ["M9", 143.64, 175.0], ["M9", 143.64, 181.0],
    ["M9", 195.48, 169.0], ["M9", 195.48, 175.0], ["M9", 195.48, 181.0],
]
