# Stonefly-TGE gather engine

The gather engine is the nested-list take and gather stage of one query pipeline of a database query
accelerator. It holds a column chunk in 12 slice SRAMs, takes a selection of parent rows on a 128-bit
AXI4-Stream, walks up to four list levels, and sends the gathered list offsets and leaf values on two
128-bit AXI4-Streams. It is built for ASAP7 at 900 MHz with a yield-approved cell list, as a hardened
gather-slice partition placed four times plus a top level with five more SRAMs.

![gather_engine after routing](runs/gather_engine_final.png)

The picture is the routed top: the four slices in the southern band, the bus channel over them, the
level queues and reorder buffer macros against the north edge of the west arm, and the notch for the
decompressor in the northeast corner. The routed slice is in `runs/gather_slice_final.png`.

**Status: not signed off.** `gather_slice` gives SIGNOFF PASS on its routed database after a scripted
ECO. `gather_engine` has reached GDS and a whole sign-off run, which fails on the items listed in
`signoff/pending`. Setup and hold are met at both levels, in both modes and at every
corner. The RTL is frozen at commit `b376603`.

## Targets and results

Bench figures are from `signoff run signoff/gather_engine.toml --only lock,design,bench,mutants,coverage`
on commit `b376603`. Slice figures are from its whole sign-off run on commit `7ad189a`, top figures from
the top's second whole sign-off run on the flow of commit `b45256c` (run 6 in `runs/top_route_and_signoff.rst`).
SRAM timing and power rest on the kit's typical-only fakeram views, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | slice setup +57.7 ps at SS; top +59.5 ps at SS; flat across both levels +47.8 ps | sign-off, flat timing |
| Hold | slack >= 0 at every corner | slice +7.7 ps at FF; top +5.6 ps at FF; flat +5.6 ps at FF, +19.1 ps at SS | sign-off, flat timing |
| Sustained throughput | >= 3.0 leaf values a cycle | 3.766 (`bench_leaf_per_cycle`, combiner of 8 rows) | bench, workload |
| Peak throughput | 1.0 value beat a cycle | 1.0 (`bench_peak_beats_per_cycle`) | bench, peak |
| Bench | every run passes | 11 of 11 on the RTL; the top's gate-level runs fail from two random starts | bench, gatesim |
| Mutants | 26 of 30, 14 of 20 in control logic | 24 of 30 (open), 19 of 20 | mutants |
| Coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | coverage |
| SLVT share | <= 25% of instances per level | slice 0%, top 2 cells (0.0%) | vt report, final netlists |
| Banned cells | 0 | 0 at both levels | vt report, final netlists |
| Static IR drop | top 2.0%, slice 1.0% | slice 0.35%; top 3.53% VDD, 4.33% VSS (open) | sign-off |
| Size | ~104,000 cells, 17 SRAMs | slice 5,594 synthesized, 6,884 placed; top 43,586 synthesized, 45,410 placed; 60,380 in all levels; 17 SRAMs | sign-off |
| Top outline | notch 0.35 W x 0.40 H | 326.16 x 189.00 um, 61,644 um2 bounding box | floorplan |
| Routing | slice to M6, top to M7 | 0 overflow, 0 router violations, 0 DRC and LVS clean at both levels | sign-off |

## What is closed and what is open

Closed:

- `gather_slice`: SIGNOFF PASS (27 checks passed) on the ECO database, with the scan shift simulation
  of both chains and the Vt report passing on its routed netlist.
- The bench on the RTL (11 runs), coverage, the four-state reset check (`make reset-xcheck`), the
  reference model's self-test, the cell list and Vt report, constraints for both levels and modes.
- The top to GDS with timing met in both modes at every corner, and flat timing across both levels.

Open (each in `signoff/pending` with its figure and cause):

- Mutants: 24 of 30 in the whole draw against 26. The six survivors change no data, order or
  handshake at the ports, and no test written from the interface has caught them yet.
- Top IR drop at the reorder buffer macros (3.53% and 4.33% against 2%) and slew on 7 pins at SS.
- Top gate-level simulation: an assertion in the slice's request queue fires from two random start
  states before the first reset reaches the slice. The rtl and equiv checks report mismatches in
  `reorder.combiner.slot_data` and on the slices' rewired `scan_in` pins; the equiv row is marked as
  a limit of the sign-off command (`tool:`), since `[[inserted]]` names only top-level ports.
- The top's scan shift simulation has not been run on its routed netlist.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | the project's simulation model of `fakeregfile_64x64` |
| `tb/` | reference model, its self-test and the top-level bench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level, and shared procedures in `flow/lib` |
| `scripts/` | cell list, Vt report, floorplan check, scan-shift simulation, four-state reset check, flat timing, layout picture |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of both levels |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed
off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout, jq and GNU make.

## Test

```
bash .ci/run
```

runs `make ci`: the reference model's self-test, `signoff run --only lock,design,bench,mutants,coverage`
on the top and `--only lock,design` on the slice, the four-state reset check, the slice flow through
global placement with its flow checks, and `signoff run --early` on both levels. `make signoff` rebuilds both
levels to GDS (the slice first) and runs the sign-off command and the project's own scripts (scan
shift, Vt report, flat timing, four-state reset check). It takes hours and is not part of CI.
