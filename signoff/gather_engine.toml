# gather_engine: the take and gather engine, top level with four gather_slice partitions
include = "signoff/gather_engine.limits.toml"
design = "designs/gather_engine.json"
patience = 4

# The routed top after its scripted ECO (make eco-gather_engine), and the flow's own results with the
# synthesized netlist; -D results=FOLDER -D base=FOLDER judge another run
[vars]
results = "build/gather_engine/results/asap7/gather_engine/eco"
base = "build/gather_engine/results/asap7/gather_engine/base"

[files]
synth = "$base/1_2_yosys.v"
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

# The shift mode leaves scan_en free, so the resets reach their synchronizers there too.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "the same asynchronous resets in shift mode, each released through its own two-stage synchronizer"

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
hold = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, which moves each slice's scan_in pins from the scan_in ports to the ends of the top's chain segments; a slice reads them only with scan_en high (its own equivalence is proved with scan_en = 0), so they are held in the functional comparison"

# Supply feed points for the IR drop analysis
# Each of the chip's 16 um bumps feeds the M9 straps of its rail under it (scripts/bump_sources).
# begin bump sources (written by scripts/bump_sources)
[power]
sources.VDD = [
    ["M9", 23.68, 19.0], ["M9", 23.68, 25.0], ["M9", 23.68, 31.0], ["M9", 29.68, 19.0],
    ["M9", 29.68, 25.0], ["M9", 29.68, 31.0], ["M9", 71.68, 19.0], ["M9", 71.68, 25.0],
    ["M9", 71.68, 31.0], ["M9", 77.68, 19.0], ["M9", 77.68, 25.0], ["M9", 77.68, 31.0],
    ["M9", 119.68, 19.0], ["M9", 119.68, 25.0], ["M9", 119.68, 31.0], ["M9", 125.68, 19.0],
    ["M9", 125.68, 25.0], ["M9", 125.68, 31.0], ["M9", 131.68, 19.0], ["M9", 131.68, 25.0],
    ["M9", 131.68, 31.0], ["M9", 173.68, 19.0], ["M9", 173.68, 25.0], ["M9", 173.68, 31.0],
    ["M9", 179.68, 19.0], ["M9", 179.68, 25.0], ["M9", 179.68, 31.0], ["M9", 221.68, 19.0],
    ["M9", 221.68, 25.0], ["M9", 221.68, 31.0], ["M9", 227.68, 19.0], ["M9", 227.68, 25.0],
    ["M9", 227.68, 31.0], ["M9", 269.68, 19.0], ["M9", 269.68, 25.0], ["M9", 269.68, 31.0],
    ["M9", 275.68, 19.0], ["M9", 275.68, 25.0], ["M9", 275.68, 31.0], ["M9", 281.68, 19.0],
    ["M9", 281.68, 25.0], ["M9", 281.68, 31.0], ["M9", 323.68, 19.0], ["M9", 323.68, 25.0],
    ["M9", 323.68, 31.0], ["M9", 23.68, 69.0], ["M9", 23.68, 75.0], ["M9", 23.68, 81.0],
    ["M9", 29.68, 69.0], ["M9", 29.68, 75.0], ["M9", 29.68, 81.0], ["M9", 71.68, 69.0],
    ["M9", 71.68, 75.0], ["M9", 71.68, 81.0], ["M9", 77.68, 69.0], ["M9", 77.68, 75.0],
    ["M9", 77.68, 81.0], ["M9", 119.68, 69.0], ["M9", 119.68, 75.0], ["M9", 119.68, 81.0],
    ["M9", 125.68, 69.0], ["M9", 125.68, 75.0], ["M9", 125.68, 81.0], ["M9", 131.68, 69.0],
    ["M9", 131.68, 75.0], ["M9", 131.68, 81.0], ["M9", 173.68, 69.0], ["M9", 173.68, 75.0],
    ["M9", 173.68, 81.0], ["M9", 179.68, 69.0], ["M9", 179.68, 75.0], ["M9", 179.68, 81.0],
    ["M9", 221.68, 69.0], ["M9", 221.68, 75.0], ["M9", 221.68, 81.0], ["M9", 227.68, 69.0],
    ["M9", 227.68, 75.0], ["M9", 227.68, 81.0], ["M9", 269.68, 69.0], ["M9", 269.68, 75.0],
    ["M9", 269.68, 81.0], ["M9", 275.68, 69.0], ["M9", 275.68, 75.0], ["M9", 275.68, 81.0],
    ["M9", 281.68, 69.0], ["M9", 281.68, 75.0], ["M9", 281.68, 81.0], ["M9", 323.68, 69.0],
    ["M9", 323.68, 75.0], ["M9", 323.68, 81.0], ["M9", 23.68, 119.0], ["M9", 23.68, 125.0],
    ["M9", 23.68, 131.0], ["M9", 29.68, 119.0], ["M9", 29.68, 125.0], ["M9", 29.68, 131.0],
    ["M9", 71.68, 119.0], ["M9", 71.68, 125.0], ["M9", 71.68, 131.0], ["M9", 77.68, 119.0],
    ["M9", 77.68, 125.0], ["M9", 77.68, 131.0], ["M9", 119.68, 119.0], ["M9", 119.68, 125.0],
    ["M9", 119.68, 131.0], ["M9", 125.68, 119.0], ["M9", 125.68, 125.0], ["M9", 125.68, 131.0],
    ["M9", 131.68, 119.0], ["M9", 131.68, 125.0], ["M9", 131.68, 131.0], ["M9", 173.68, 119.0],
    ["M9", 173.68, 125.0], ["M9", 173.68, 131.0], ["M9", 179.68, 119.0], ["M9", 179.68, 125.0],
    ["M9", 179.68, 131.0], ["M9", 23.68, 169.0], ["M9", 23.68, 175.0], ["M9", 23.68, 181.0],
    ["M9", 29.68, 169.0], ["M9", 29.68, 175.0], ["M9", 29.68, 181.0], ["M9", 71.68, 169.0],
    ["M9", 71.68, 175.0], ["M9", 71.68, 181.0], ["M9", 77.68, 169.0], ["M9", 77.68, 175.0],
    ["M9", 77.68, 181.0], ["M9", 119.68, 169.0], ["M9", 119.68, 175.0], ["M9", 119.68, 181.0],
    ["M9", 125.68, 169.0], ["M9", 125.68, 175.0], ["M9", 125.68, 181.0], ["M9", 131.68, 169.0],
    ["M9", 131.68, 175.0], ["M9", 131.68, 181.0], ["M9", 173.68, 169.0], ["M9", 173.68, 175.0],
    ["M9", 173.68, 181.0], ["M9", 179.68, 169.0], ["M9", 179.68, 175.0], ["M9", 179.68, 181.0],
]
sources.VSS = [
    ["M9", 44.68, 19.0], ["M9", 44.68, 25.0], ["M9", 44.68, 31.0], ["M9", 50.68, 19.0],
    ["M9", 50.68, 25.0], ["M9", 50.68, 31.0], ["M9", 56.68, 19.0], ["M9", 56.68, 25.0],
    ["M9", 56.68, 31.0], ["M9", 98.68, 19.0], ["M9", 98.68, 25.0], ["M9", 98.68, 31.0],
    ["M9", 104.68, 19.0], ["M9", 104.68, 25.0], ["M9", 104.68, 31.0], ["M9", 146.68, 19.0],
    ["M9", 146.68, 25.0], ["M9", 146.68, 31.0], ["M9", 152.68, 19.0], ["M9", 152.68, 25.0],
    ["M9", 152.68, 31.0], ["M9", 194.68, 19.0], ["M9", 194.68, 25.0], ["M9", 194.68, 31.0],
    ["M9", 200.68, 19.0], ["M9", 200.68, 25.0], ["M9", 200.68, 31.0], ["M9", 206.68, 19.0],
    ["M9", 206.68, 25.0], ["M9", 206.68, 31.0], ["M9", 248.68, 19.0], ["M9", 248.68, 25.0],
    ["M9", 248.68, 31.0], ["M9", 254.68, 19.0], ["M9", 254.68, 25.0], ["M9", 254.68, 31.0],
    ["M9", 296.68, 19.0], ["M9", 296.68, 25.0], ["M9", 296.68, 31.0], ["M9", 302.68, 19.0],
    ["M9", 302.68, 25.0], ["M9", 302.68, 31.0], ["M9", 44.68, 69.0], ["M9", 44.68, 75.0],
    ["M9", 44.68, 81.0], ["M9", 50.68, 69.0], ["M9", 50.68, 75.0], ["M9", 50.68, 81.0],
    ["M9", 56.68, 69.0], ["M9", 56.68, 75.0], ["M9", 56.68, 81.0], ["M9", 98.68, 69.0],
    ["M9", 98.68, 75.0], ["M9", 98.68, 81.0], ["M9", 104.68, 69.0], ["M9", 104.68, 75.0],
    ["M9", 104.68, 81.0], ["M9", 146.68, 69.0], ["M9", 146.68, 75.0], ["M9", 146.68, 81.0],
    ["M9", 152.68, 69.0], ["M9", 152.68, 75.0], ["M9", 152.68, 81.0], ["M9", 194.68, 69.0],
    ["M9", 194.68, 75.0], ["M9", 194.68, 81.0], ["M9", 200.68, 69.0], ["M9", 200.68, 75.0],
    ["M9", 200.68, 81.0], ["M9", 206.68, 69.0], ["M9", 206.68, 75.0], ["M9", 206.68, 81.0],
    ["M9", 248.68, 69.0], ["M9", 248.68, 75.0], ["M9", 248.68, 81.0], ["M9", 254.68, 69.0],
    ["M9", 254.68, 75.0], ["M9", 254.68, 81.0], ["M9", 296.68, 69.0], ["M9", 296.68, 75.0],
    ["M9", 296.68, 81.0], ["M9", 302.68, 69.0], ["M9", 302.68, 75.0], ["M9", 302.68, 81.0],
    ["M9", 44.68, 119.0], ["M9", 44.68, 125.0], ["M9", 44.68, 131.0], ["M9", 50.68, 119.0],
    ["M9", 50.68, 125.0], ["M9", 50.68, 131.0], ["M9", 56.68, 119.0], ["M9", 56.68, 125.0],
    ["M9", 56.68, 131.0], ["M9", 98.68, 119.0], ["M9", 98.68, 125.0], ["M9", 98.68, 131.0],
    ["M9", 104.68, 119.0], ["M9", 104.68, 125.0], ["M9", 104.68, 131.0], ["M9", 146.68, 119.0],
    ["M9", 146.68, 125.0], ["M9", 146.68, 131.0], ["M9", 152.68, 119.0], ["M9", 152.68, 125.0],
    ["M9", 152.68, 131.0], ["M9", 194.68, 119.0], ["M9", 194.68, 125.0], ["M9", 194.68, 131.0],
    ["M9", 200.68, 119.0], ["M9", 200.68, 125.0], ["M9", 200.68, 131.0], ["M9", 206.68, 119.0],
    ["M9", 206.68, 125.0], ["M9", 206.68, 131.0], ["M9", 44.68, 169.0], ["M9", 44.68, 175.0],
    ["M9", 44.68, 181.0], ["M9", 50.68, 169.0], ["M9", 50.68, 175.0], ["M9", 50.68, 181.0],
    ["M9", 56.68, 169.0], ["M9", 56.68, 175.0], ["M9", 56.68, 181.0], ["M9", 98.68, 169.0],
    ["M9", 98.68, 175.0], ["M9", 98.68, 181.0], ["M9", 104.68, 169.0], ["M9", 104.68, 175.0],
    ["M9", 104.68, 181.0], ["M9", 146.68, 169.0], ["M9", 146.68, 175.0], ["M9", 146.68, 181.0],
    ["M9", 152.68, 169.0], ["M9", 152.68, 175.0], ["M9", 152.68, 181.0], ["M9", 194.68, 169.0],
    ["M9", 194.68, 175.0], ["M9", 194.68, 181.0], ["M9", 200.68, 169.0], ["M9", 200.68, 175.0],
    ["M9", 200.68, 181.0], ["M9", 206.68, 169.0], ["M9", 206.68, 175.0], ["M9", 206.68, 181.0],
]
# end bump sources
