# Stonefly-TGE gather engine

The gather engine is the nested-list take and gather stage of one query pipeline of a database query
accelerator. It holds a column chunk in 12 slice SRAMs, takes a selection of parent rows on a 128-bit
AXI4-Stream, walks up to four list levels, and sends the gathered list offsets and leaf values on two
128-bit AXI4-Streams. It is built for ASAP7 at 900 MHz with a yield-approved cell list, as a hardened
gather-slice partition placed four times plus a top level with five more SRAMs.

![gather_engine after routing](runs/gather_engine_final.png)

The picture is the routed top of run 7, without its M8 and M9 supply mesh: the four slices in the
southern band, the bus channel over them, the level queues and reorder buffer macros against the
north edge of the west arm, and the notch for the decompressor in the northeast corner. The routed slice is in `runs/gather_slice_final.png`.

**Status: not signed off.** `gather_slice` gives SIGNOFF PASS on its routed database after a scripted
ECO. `gather_engine` gives SIGNOFF OPEN on its routed run 7: 28 checks pass, and the one open item
is the mutation score (24 of 30 against 26), listed in `signoff/pending`. Setup and hold are met at
both levels, in both modes and at every corner. The RTL was frozen at commit `b376603`; the two
changes after it (in the specification's RTL freeze section) leave the logic as it was built.

## Targets and results

All figures are from the whole sign-off runs on commit `7872486`: `signoff run signoff/gather_slice.toml`
on the slice's ECO database (layout of commit `7ad189a`) and `signoff run signoff/gather_engine.toml`
on the top's run 7 (flow of commit `97f5a88`, `runs/top_run7_signoff.rst`), with flat timing,
the request latency check and the Vt report run on the same outputs. SRAM timing and power rest on the
kit's typical-only fakeram views, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | slice setup +57.7 ps at SS; top +71.1 ps at SS; flat across both levels +60.6 ps | sign-off, flat timing |
| Hold | slack >= 0 at every corner | slice +7.7 ps at FF; top +3.5 ps at SS, +6.3 ps at FF; flat +10.1 ps at SS, +6.3 ps at FF | sign-off, flat timing |
| Sustained throughput | >= 3.0 leaf values a cycle | 3.766 (`bench_leaf_per_cycle`, combiner of 8 rows) | bench, workload |
| Peak throughput | 1.0 value beat a cycle | 1.0 (`bench_peak_beats_per_cycle`) | bench, peak |
| Request latency | <= 7 core cycles to the reorder buffer | 6 on every slice, for every conflict-free request | `make request-latency` |
| Bench | every run passes | 11 of 11 on the RTL; every gate-level run on both top netlists | bench, gatesim |
| Mutants | 26 of 30, 14 of 20 in control logic | 24 of 30 (open), 19 of 20 | mutants |
| Coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | coverage |
| SLVT share | <= 25% of instances per level | slice 0%, top 2 cells (0.0%) | vt report, final netlists |
| Banned cells | 0 | 0 at both levels | vt report, final netlists |
| Static IR drop | top 2.0%, slice 1.0% | slice 0.35%; top 1.47% VDD, 1.61% VSS | sign-off |
| Size | ~104,000 cells, 17 SRAMs | slice 5,594 synthesized, 6,884 placed; top 43,463 synthesized, 45,660 placed; 60,255 in all levels; 17 SRAMs | sign-off |
| Top outline | notch 0.35 W x 0.40 H | 326.16 x 189.00 um, 61,644 um2 bounding box | floorplan |
| Routing | slice to M6, top to M7 | 0 overflow, 0 router violations, 0 DRC and LVS clean at both levels | sign-off |
| Power | (no limit) | slice 23.5 mW; top 148.9 mW with the four slices, at TT on the workload | sign-off |

## What is closed and what is open

Closed:

- `gather_slice`: SIGNOFF PASS (27 checks passed) on the ECO database, with the scan shift simulation
  of both chains and the Vt report passing on its routed netlist.
- `gather_engine`: every check of the whole sign-off run but mutants passes, among them timing in both
  modes at every corner, IR drop, slew, DRC, LVS, equivalence with the synthesized netlist and with
  the RTL, and the gate-level runs. Flat timing across both levels passes at both corners.
- The bench on the RTL (11 runs), coverage, the four-state reset check (`make reset-xcheck`), the
  request latency check (`make request-latency`), the reference model's self-test, the cell list and
  Vt report, constraints for both levels and modes.
- The scan shift simulation through the top and the slices (`make scan-gather_engine`) passes on run
  7's routed netlist: 9 chains, 16,627 scan flops (8,095 in the top, 2,133 in each slice).

Open:

- Mutants: 24 of 30 in the whole draw against 26 (row in `signoff/pending`). The six survivors need
  three requests to one slice in a cycle, a credit that the reorder rows never let the queues use, a
  reset that another register's reset makes redundant, or an idle offset lane read that shows only in
  beat timing, for which the interface gives no latency. No test written from the interface reaches
  them.
- The top's layout was built from the RTL before the offset builder took level queue 1's enable from
  its write register. The rtl check proves the layout against the present RTL, but a rebuild from this
  commit will give a new layout, which has not been signed off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | the project's simulation model of `fakeregfile_64x64` |
| `tb/` | reference model, its self-test and the top-level bench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level, and shared procedures in `flow/lib` |
| `scripts/` | cell list, Vt report, floorplan check, scan-shift simulation, four-state reset check, request latency, flat timing, bump feed points, file dates, layout picture |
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
on the top and `--only lock,design` on the slice, the four-state reset check, the request latency
check, the slice flow through global placement with its flow checks, and `signoff run --early` on
both levels. `make signoff` rebuilds both levels to GDS (the slice first) and runs the sign-off command and the project's own scripts (scan
shift, Vt report, flat timing, four-state reset check, request latency). It takes hours and is not
part of CI. The Makefile first gives every tracked file the date recorded with its content
(`scripts/restamp`, kept in `build/stamps.json`), so a fresh checkout of the same content redoes no
stage.
