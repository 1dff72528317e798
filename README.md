# Stonefly-TGE gather engine

The gather engine is the nested-list take and gather stage of one query pipeline of a database query
accelerator. It holds a column chunk in 12 slice SRAMs, takes a selection of parent rows on a 128-bit
AXI4-Stream, walks up to four list levels, and sends the gathered list offsets and leaf values on two
128-bit AXI4-Streams. It is built for ASAP7 at 900 MHz with a yield-approved cell list, as a hardened
gather-slice partition placed four times plus a top level with five more SRAMs.

![gather_engine after routing](runs/gather_engine_final.png)

The picture is the routed top of the second release build, drawn from its GDS with the slices' own layout
merged in and the M8 and M9 supply mesh left out: the four slices in the southern band, the bus
channel over them, the level queues and reorder buffer macros against the north edge of the west arm,
and the notch for the decompressor in the northeast corner. The routed slice is in
`runs/gather_slice_final.png`.

**Status.** Release 1.0 (commit `5f8084e`) is signed off: `signoff run` gives SIGNOFF PASS at both
levels on the layouts of its second release build (`gather_slice` 29 checks passed with
`--release`, `gather_engine` 29 with `--record` and 30 with `--release`). Its targets and figures
are below. Release 1.1, which adds spare cells at both levels and takes out hold cells that the fixed
causes no longer need, is in development and not signed off: see "Release 1.1" below for what has
landed, what its development build has reached and what is open.

## Targets and results

The figures come from the second release build (`runs/release_1_0.rst`): `make signoff` in the
release checkout, with the checkout moved forward during the run as that record gives, and the whole
sign-off runs on commit `5f8084e`: `signoff run signoff/gather_slice.toml` on the slice's ECO database
and `signoff run signoff/gather_engine.toml` on the top's ECO database. Flat timing, the scan shift
simulation, the Vt reports and the project's other scripts ran on the same outputs. SRAM timing and
power rest on the kit's typical-only fakeram views, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | slice setup +32.2 ps at SS; top +9.2 ps at SS; flat across both levels +4.7 ps at SS | sign-off, flat timing |
| Hold | slack >= 0 at every corner | slice +22.1 ps at SS, +8.1 ps at FF; top +31.0 ps at SS, +7.2 ps at FF; flat +24.8 ps at SS, +7.2 ps at FF | sign-off, flat timing |
| Port registers' clock | within 5% of the period of the mean | top 41.4 ps at SS, 43.3 ps at FF (limit 55.55 ps) | sign-off |
| Sustained throughput | >= 3.0 leaf values a cycle | 3.813 (`bench_leaf_per_cycle`, 16 combiner rows, queue depth 48) | bench, workload |
| Peak throughput | 1.0 value beat a cycle | 1.0 (`bench_peak_beats_per_cycle`) | bench, peak |
| Request latency | <= 7 core cycles to the reorder buffer | 6 on every slice, for every conflict-free request | `make request-latency` |
| Queue fill | every slice's queue usable to its depth | 48 of 48 on every slice, never more | `make queue-fill` |
| Bench | every run passes | 12 of 12 on the RTL; every gate-level run on both netlists of both levels | bench, gatesim |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 | mutants |
| Coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | coverage |
| SLVT share | <= 25% of instances per level | slice 0%, top 5 cells (0.0%) | Vt report, final netlists (`runs/*_vt.txt`) |
| Banned cells | 0 | 0 at both levels | Vt report, final netlists |
| Static IR drop | top 2.0%, slice 1.0%, 3% in all | slice 0.47% VDD, 0.51% VSS; top 1.48% VDD, 1.62% VSS (with the four slices' power); 2.13% summed | sign-off |
| Size | ~104,000 cells (sheet); corrected plan about 74,400 synthesized (4 x 5,600 + 52,000) | engine as placed 81,699 cells (4 x 6,846 + 54,315), 74,066 synthesized; 17 SRAMs | sign-off, cell counts below |
| Top outline | notch 0.35 W x 0.40 H, at most 61,644.25 um2 | 326.16 x 189.00 um, 61,644 um2 bounding box; slice 74.76 x 88.56 um | floorplan, sign-off |
| Routing | slice to M6, top to M7 | 0 overflow, 0 router violations, 0 DRC and LVS clean at both levels | sign-off |
| Power | (no limit) | slice 23.5 mW; top 151.7 mW with the four slices, at TT on the workload | sign-off |

Cells per level, from the same runs. Synthesized counts include buffers and ties; logic counts leave
them out, as the size check and `all_levels_cells` count; placed counts are the standard cells of the
final netlist without taps, fill and decap.

| Level | Synthesized | Logic | Placed |
|---|---|---|---|
| `gather_slice` (each of four) | 5,594 | 5,189 | 6,846 |
| `gather_engine` (own logic) | 51,690 | 46,470 | 54,315 |
| engine in all | 74,066 | 67,226 (`all_levels_cells`) | 81,699 |

The engine has 17 SRAM macros: three in each slice and five in the top.

## What is closed and what is open

Closed:

- `gather_slice`: SIGNOFF PASS on its ECO database: 29 checks passed in `make signoff` and again with
  `--release` (28 with `--record` in the first release build, on the same database); the scan shift
  simulation of both chains (1,066 and 1,067 flops) and the Vt report pass on its routed netlist.
- `gather_engine`: SIGNOFF PASS (29 checks passed) on its ECO database with `--record`, among them
  timing in both modes at every corner, port skew, IR drop, slew, DRC, LVS, equivalence with the
  synthesized netlist and with the RTL, the gate-level runs and the mutants; 30 checks pass with
  `--release`. Flat timing across both levels passes at both corners. The scan shift simulation through the top and the slices
  (`make scan-gather_engine`, 01:37 to 03:28) passes on this build's final netlist: 9 chains, 17,833
  scan flops (211, and 2,202 to 2,204 a chain), 18,089 shift cycles.
- The top was placed, routed and judged against the final slice views in one build folder, so `make
  handoff` builds both levels' views from the signed-off databases (the engine's folder 422 MB: GDS 106.2 MB, SPEF 101.3 MB a corner, Liberty 0.57 MB a corner, LEF 118 kB; the slice's 64 MB; `make handoff` at 02:22 on the release build).
- The bench on the RTL (12 runs), coverage, mutants (27 of 30), the four-state reset check
  (`make reset-xcheck`), the request latency check (`make request-latency`), the queue fill check
  (`make queue-fill`), the reference model's self-test, the cell list and Vt reports, and constraints
  for both levels and modes.
- CI on a clean clone of commit `5f8084e` (the release) with an empty HOME (`NUM_CORES=4`): exit 0 in
  16 minutes (956 s): bench, mutants, coverage, reset, request latency and queue fill checks, the
  slice flow through global placement with its flow checks, and early sign-off of both levels (PARTIAL,
  every judged check passing).

Open:

- Three mutants of the top survive, each with its reason in `runs/release_1_0.rst`: two break the third
  and fourth request arrival of a slice's queue in one cycle, which the expander never sends (review
  row W1), and one drops a reset that another register's reset makes redundant. The score meets its
  bar.
- Release 1.0 was judged against the slice `cells` limit of its time (44,000); the locked limit is
  now 11,200.
- The top's setup margin at SS is +9.2 ps, against +37.0 ps in the first release build, whose top was
  placed against other slice views (+7.8 ps in this build's sign-off run before the ECO's port-register
  step). It passes, but leaves little for a change of the slice views.

## Release 1.1 (in development)

Changes since release 1.0, all in the flow and its checks (the RTL is unchanged):

- Spare cells for fixes that change metal only: 6 clusters of 19 cells in each slice and 40 at the
  top (14 gates, two SDFHx1 scan flip-flops and three tie cells a cluster, all RVT from the approved
  list), made by script in the stitching step, inputs tied, outputs open, flip-flops clocked from
  `clk` and on the scan chains (specification, section Spare cells). `scripts/spare_check` lists them
  by cluster and fails on a missing, resized, untied, loaded or unchained spare; `make spares-broken`
  shows it failing on one fault of each kind. `make handoff` writes each level's spare list.
- Port buffers are BUFx2; the clock tree stage moves port registers far from their clock's mean to a
  leaf near it before the timing repair; the top repairs hold to 8 ps with 15 ps kept at the macros'
  clock pins (in release 1.0, 15 ps everywhere put most of the top's hold cells on scan hops).
  `scripts/hold_census` counts hold cells by what they delay.
- The slice ECO gained a setup round, and both ECOs retry a detailed route that stops on a pin
  without access point (DRT-1231).
- The slice's `cells` limit is 11,200, as the locked limits now give it (44,000 until release 1.0).

The development build (`runs/release_1_1_development.rst`, from an empty build folder at 8 threads)
has signed off the slice: SIGNOFF PASS with `--record` (28 checks passed) on its ECO database at
commit `1b1a1d4`, setup +20.8 ps at SS and hold +7.6 ps at FF, 7,020 placed cells, and the spare check
(6 clusters, 114 cells), its failing case, the scan shift simulation (2,145 scan flops with the 12
spare flip-flops) and the Vt report pass.

Open for release 1.1:

- The top of the development build, built against the final slice views, is signed off: SIGNOFF PASS
  with `--record` (29 checks passed) at commit `6a99172`, setup +15.5 ps at SS (release 1.0: +9.2 ps),
  hold +7.8 ps at FF, port registers within 20.1 ps of the mean, 53,380 placed cells with 1,595 hold
  cells (release 1.0: 54,315 with 3,094), and its spare check (40 clusters, 760 cells) and Vt report
  pass. The setup margin is short of the +20 ps aimed at: the `off_tready` trunk still carries a hold
  cell for the port's late registers while its early ones capture the worst paths. Flat timing and the
  scan shift simulation on its final netlist have not run. `runs/signoff.csv` now holds both levels'
  figures from this build.
- The clean `make signoff` of the recorded commit, the `--release` runs at both levels and `make
  handoff` for release 1.1 have not run. The scan shift simulation now runs in Verilator on
  cell models written from the kit's Liberty (`scripts/cell_models`), which shortens the clean build
  by about an hour and a half; on the development build's routed top before its ECO it passed in 164
  s (9 chains, 17,961 scan flops, the 80 spare flip-flops among them), and `make scan-cases` (in CI)
  runs its good and bad cases in both simulators.
- The slice's hold cells did not fall (675 against 601): its input budget needs the delay that the
  hold-cell port buffers gave before (see the run record).

## Release 1.0

Release 1.0 is commit `5f8084e`. `runs/release_1_0.rst` records its build: `make signoff` at 8
threads in the release checkout, started at 21:32 UTC, with the start and end of each stage, the
checkout's moves during the run, each level's verdict, the main figures, the worst paths and what
failed or went unchecked. The first release build, whose top was judged against views other than the
ones it was placed against, is kept in `runs/release_first_build.rst`. `make handoff` collects the
views that chip integration receives (GDS, netlists with and without physical cells, SPEF per corner,
SDC per mode, LEF and Liberty at slow, fast and typical for both levels), as the integration notes
list them.

Release 1.0 is rebuilt from its own commit: `git checkout 5f8084e`, then `make signoff` (and `make
handoff`) in that checkout. Its commit carries the locked limits of its time, with the slice's `cells`
at 44,000, and its sign-off runs are judged against those.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | the project's simulation model of `fakeregfile_64x64` |
| `tb/` | reference model, its self-test and the top-level bench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level, and shared procedures in `flow/lib` |
| `scripts/` | cell list, Vt report and excerpts, floorplan check, spare check, hold census, scan-shift simulation and its cell models, four-state reset check, request latency, queue fill, flat timing, bump feed points, file dates, layout picture, path summary, hand-off manifest, side-by-side runner |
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
check, the queue fill check, the scan shift simulation's own cases, the slice flow through global placement with its flow checks, and `signoff run --early` on
both levels. `make signoff` rebuilds both levels to GDS (the slice first, each with its scripted ECO stage) and runs
the sign-off command and the project's own scripts (scan shift, Vt report, flat timing, four-state
reset check, request latency, queue fill), with independent steps side by side. It takes hours and is
not part of CI. `make handoff` then writes the hand-off views into `build/handoff`. The Makefile first gives every tracked file the date recorded with its content
(`scripts/restamp`, kept in `build/stamps.json`), so a fresh checkout of the same content redoes no
stage.
