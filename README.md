# Stonefly-TGE gather engine

The gather engine is the nested-list take and gather stage of one query pipeline of a database query
accelerator. It holds a column chunk in 12 slice SRAMs, takes a selection of parent rows on a 128-bit
AXI4-Stream, walks up to four list levels, and sends the gathered list offsets and leaf values on two
128-bit AXI4-Streams. It is built for ASAP7 at 900 MHz with a yield-approved cell list, as a hardened
gather-slice partition placed four times plus a top level with five more SRAMs.

![gather_engine after routing](runs/gather_engine_final.png)

The picture is the routed top of the release build, drawn from its GDS with the slices' own layout
merged in and the M8 and M9 supply mesh left out: the four slices in the southern band, the bus
channel over them, the level queues and reorder buffer macros against the north edge of the west arm,
and the notch for the decompressor in the northeast corner. The routed slice is in
`runs/gather_slice_final.png`.

**Status: signed off.** `signoff run` gives SIGNOFF PASS at both levels on the layouts of the release build: `gather_slice` with 28 checks passed (`--record`) and 29 (`--release`), `gather_engine` with 29 checks passed (`--record`) and 30 (`--release`). Release 1.0 is commit `2967044`, whose files built and judged both layouts; later commits change only
documents and run records. The release build and what is still open are below.

## Targets and results

The figures come from the release build (`runs/release_1_0.rst`): both levels built by `make signoff`
in a clean checkout, with the checkout moved forward during the run as that record gives, and the
whole sign-off runs on commit `2967044`: `signoff run signoff/gather_slice.toml` on the slice's ECO
database and `signoff run signoff/gather_engine.toml` on the top's ECO database. Flat timing, the
scan shift simulation, the Vt reports and the project's other scripts ran on the same outputs. SRAM
timing and power rest on the kit's typical-only fakeram views, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | slice setup +32.2 ps at SS; top +37.0 ps at SS; flat across both levels +23.2 ps at SS | sign-off, flat timing |
| Hold | slack >= 0 at every corner | slice +22.1 ps at SS, +8.1 ps at FF; top +12.8 ps at SS, +4.5 ps at FF; flat +22.7 ps at SS, +4.5 ps at FF | sign-off, flat timing |
| Sustained throughput | >= 3.0 leaf values a cycle | 3.813 (`bench_leaf_per_cycle`, 16 combiner rows, queue depth 48) | bench, workload |
| Peak throughput | 1.0 value beat a cycle | 1.0 (`bench_peak_beats_per_cycle`) | bench, peak |
| Request latency | <= 7 core cycles to the reorder buffer | 6 on every slice, for every conflict-free request | `make request-latency` |
| Queue fill | every slice's queue usable to its depth | 48 of 48 on every slice, never more | `make queue-fill` |
| Bench | every run passes | 12 of 12 on the RTL; every gate-level run on both netlists of both levels | bench, gatesim |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 | mutants |
| Coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | coverage |
| SLVT share | <= 25% of instances per level | slice 0%, top 4 cells (0.0%) | Vt report, final netlists (`runs/*_vt.txt`) |
| Banned cells | 0 | 0 at both levels | Vt report, final netlists |
| Static IR drop | top 2.0%, slice 1.0%, 3% in all | slice 0.47% VDD, 0.51% VSS; top 1.48% VDD, 1.62% VSS (with the four slices' power); 2.13% summed | sign-off |
| Size | ~104,000 cells, 17 SRAMs | see below | sign-off |
| Top outline | notch 0.35 W x 0.40 H, at most 61,644.25 um2 | 326.16 x 189.00 um, 61,644 um2 bounding box; slice 74.76 x 88.56 um | floorplan, sign-off |
| Routing | slice to M6, top to M7 | 0 overflow, 0 router violations, 0 DRC and LVS clean at both levels | sign-off |
| Power | (no limit) | slice 23.5 mW; top 151.6 mW with the four slices, at TT on the workload | sign-off |

Cells per level, from the same runs. Synthesized counts include buffers and ties; logic counts leave
them out, as the size check and `all_levels_cells` count; placed counts are the standard cells of the
final netlist without taps, fill and decap.

| Level | Synthesized | Logic | Placed |
|---|---|---|---|
| `gather_slice` (each of four) | 5,594 | 5,189 | 6,846 |
| `gather_engine` (own logic) | 51,690 | 46,470 | 53,665 |
| engine in all | 74,066 | 67,226 (`all_levels_cells`) | 81,049 |

The engine has 17 SRAM macros: three in each slice and five in the top.

## What is closed and what is open

Closed:

- `gather_slice`: SIGNOFF PASS (28 checks passed) on its ECO database, with `--record` and again with
  `--release`; the scan shift simulation of both chains (1,066 and 1,067 flops) and the Vt report
  pass on its routed netlist.
- `gather_engine`: SIGNOFF PASS (29 checks passed) on its ECO database with `--record`, among them timing in both
  modes at every corner, IR drop, slew, DRC, LVS, equivalence with the synthesized netlist and with
  the RTL, the gate-level runs and the mutants; 30 checks pass with `--release`. Flat timing across
  both levels passes at both corners, and the scan shift simulation through the top and the slices
  (`make scan-gather_engine`) passes: 9 chains, 17,833 scan flops (211, and 2,202 to 2,204 a chain).
- The bench on the RTL (12 runs), coverage, mutants (27 of 30), the four-state reset check
  (`make reset-xcheck`), the request latency check (`make request-latency`), the queue fill check
  (`make queue-fill`), the reference model's self-test, the cell list and Vt reports, constraints for
  both levels and modes, and the hand-off views (`make handoff`, listed in the integration notes).
- CI on a clean clone of commit `9f96baf` with an empty HOME (`NUM_CORES=4`): exit 0 in 15 minutes.

Open:

- Hand-off views of the top: `make handoff` built the slice's views, and refused the engine's, because
  the signed-off top is a copy outside the build folder whose files sign-off's report does not list, so
  the hand-off cannot prove them to be the judged ones. A rebuild inside the build folder closes this.
- Reproducibility of the top: the signed-off top was placed and routed against the slice views of the
  first slice ECO round and then judged against the final ones (`runs/release_1_0.rst`). `make
  signoff` at this commit rebuilds the top from placement against the final views; that rebuild was
  started and stopped for time, so its layout has not been signed off.
- Three mutants of the top survive, each with its reason in `runs/release_1_0.rst`: two break the third
  and fourth request arrival of a slice's queue in one cycle, which the expander never sends (review
  row W1), and one drops a reset that another register's reset makes redundant. The score meets its
  bar.
- Limits kept as locked although they differ from the sheet's estimates: the slice's `cells` figure
  (44,000 against about 22,000).


## Release 1.0

Release 1.0 is commit `2967044`. `runs/release_1_0.rst` records its build: a clean-checkout `make
signoff` at 8 threads, started at 15:15 UTC, with the start and end of each stage, the checkout's
moves during the run, each level's verdict, the main figures, the worst paths and what failed or went
unchecked. `make handoff` collects the views that chip integration receives (GDS, netlists with and
without physical cells, SPEF per corner, SDC per mode, LEF and Liberty at slow, fast and typical for
both levels), as the integration notes list them.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | the project's simulation model of `fakeregfile_64x64` |
| `tb/` | reference model, its self-test and the top-level bench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level, and shared procedures in `flow/lib` |
| `scripts/` | cell list, Vt report and excerpts, floorplan check, scan-shift simulation, four-state reset check, request latency, queue fill, flat timing, bump feed points, file dates, layout picture, path summary, hand-off manifest, side-by-side runner |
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
check, the queue fill check, the slice flow through global placement with its flow checks, and `signoff run --early` on
both levels. `make signoff` rebuilds both levels to GDS (the slice first, each with its scripted ECO stage) and runs
the sign-off command and the project's own scripts (scan shift, Vt report, flat timing, four-state
reset check, request latency, queue fill), with independent steps side by side. It takes hours and is
not part of CI. `make handoff` then writes the hand-off views into `build/handoff`. The Makefile first gives every tracked file the date recorded with its content
(`scripts/restamp`, kept in `build/stamps.json`), so a fresh checkout of the same content redoes no
stage.
