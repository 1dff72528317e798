# Stonefly-TGE gather engine

The gather engine is the nested-list take and gather stage of one query pipeline of a database query
accelerator. It holds a column chunk in 12 slice SRAMs, takes a selection of parent rows on a 128-bit
AXI4-Stream, walks up to four list levels, and sends the gathered list offsets and leaf values on two
128-bit AXI4-Streams. It is built for ASAP7 at 900 MHz with a yield-approved cell list, as a hardened
gather-slice partition placed four times plus a top level with five more SRAMs.

![gather_engine after routing](runs/gather_engine_final.png)

The picture is the routed top of release 1.3's clean build (second top layout), drawn from its GDS with the slices' own layout
merged in and the M8 and M9 supply mesh left out (`make pictures`): the four slices in the southern
band, the bus channel over them, the level queues and reorder buffer macros against the north edge of
the west arm, and the notch for the decompressor in the northeast corner. The routed slice is in
`runs/gather_slice_final.png`.

**Status.** Release 1.3 is built from commit `9e2a6e6` (RTL, constraints and flow; `b7406ee` adds its
sign-off record, and later commits records and documents only). Both levels are **signed off**: `make signoff NUM_CORES=8` in a clean clone gave SIGNOFF PASS `gather_slice` (29 passed) and SIGNOFF PASS `gather_engine` (30 passed) with the same limits, each with its record check, and every project check in the target passed (`runs/release_1_3.rst`, second top layout). The flows of that clone had been built by `make slice-views` and `make eco-gather_engine` before the record was written, so the target ran every sign-off step but no flow stage. `signoff run --release` was not run on this build. The signed-off releases
before it are 1.2 and 1.1, built from their own commits as the sections below give.

Release 1.3 is revision 2 of the engine (`ID` `0x54474532`, the interface as it stands) in a new layout
of both levels, built from the RTL itself. Against release 1.2 it mends two faults that releases 1.1
and 1.2 share, adds clock gates to the top, and times `scan_en` in the shift mode:

- A job that started while the previous job still ran took over `LEVELS` for that job's last record,
  which lost or added a job end in the values stream and could stop the engine. The sequencer now
  decides a record's leaf flag in its launch cycle and carries it down the record pipeline.
- `STATUS` read neither `LOADED` nor `FILLING` in the two cycles after a `fill_last` beat. `LOADED`
  now reads the chunk state; job starts still wait for the later job-start gate.
- The top's wide enable-loaded banks sit behind 119 clock gates (`clock_gate`, test enable on
  `scan_en`): 5,846 of its 10,007 RTL flip-flops (specification, Clocks, resets and modes).
  Synthesis of the top fell from 51,690 to 41,251 cells (sign-off's count), because the gated banks
  lose their hold multiplexers. About 1,090 enable-loaded flip-flops keep a load enable, among them the output ports'
  skid and output registers, whose enable comes from the `tready` inputs.
- The shift constraints of both levels leave `scan_en` free, so its switch into every SE pin and
  clock gate is timed at 10 ns at every corner, the slices' pins included through their models.
- The bench gained three parts that fail on the RTL before the mend and pass on it: `+test=chunks`
  part `loading`, `+test=status` part `handover` and `+test=resets` part `handover`.
- The reorder combiner keeps each lane's stored row data in a generate block of its own, so that
  sign-off's reading of the RTL infers no memory from it, and the top's clock stage moves tree
  buffers that lie far from their flip-flops onto them (the first top layout of this release failed
  clock slew at the beat FIFO's leaves and could not compare the RTL with the netlist).

Release 1.2's metal-only ECO (`eco/`, `flow/gather_engine_eco1`, `mk/eco1.mk`,
`signoff/gather_engine_eco1.toml`, `designs/gather_engine_eco1.json`, and the scripts that only it
uses: `scripts/def_splice`, `scripts/net_layers`, `scripts/eco_paths`, `scripts/eco_picture`,
`flow/lib/eco_scratch_route.tcl`, `flow/lib/eco_load_routes.tcl`) applies to release 1.1's RTL and
layout. It stays in the tree outside the build and CI and runs at commit `b879d7e`. The locked
`signoff/gather_engine_eco2.limits.toml`, for a second metal-only ECO on release 1.2's top, is kept as
the lock asks and is not used, since the clock gates need new cells.

## Targets and results

### Release 1.3

From the clean build of `9e2a6e6` (`runs/release_1_3.rst`): `make signoff NUM_CORES=8` in a fresh
clone, whose sign-off runs are `signoff run signoff/gather_slice.toml` and `signoff run
signoff/gather_engine.toml` on each level's ECO database; flat timing, the scan shift simulation,
the spare checks and the Vt reports ran on the same outputs. SRAM timing and power rest on the kit's
typical-only fakeram views, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | slice +20.8 ps at SS; top +22.1 ps at SS (+215.7 TT, +303.5 FF); flat across both levels +14.1 ps at SS | sign-off, flat timing |
| Hold | slack >= 0 at every corner | slice +27.0 ps SS, +7.6 ps FF; top +15.1 ps SS, +2.5 ps FF; flat +15.1 ps SS, +2.5 ps FF | sign-off, flat timing |
| Shift mode, `scan_en` switch | setup and hold at 100 MHz | slice +6.330 ns setup at SS; top +2.464 ns at SS (`scan_en` to `u_slice_3/scan_en`); hold as in the functional mode | sign-off |
| Port registers' clock | within 5% of the period of the mean | top 28.0 ps at SS (limit 55.55 ps); slice 16.5 ps | sign-off |
| Clock gating | throughout | top: 119 gates, 5,846 of 10,007 RTL flip-flops; about 1,090 enable-loaded flip-flops keep a load enable (specification, Clocks, resets and modes) | RTL |
| Clock slew | at most 60 ps at TT | slice 25.4 ps; top 27.7 ps | sign-off |
| Comparison with the RTL | the final netlist matches the RTL | top: 346 of 346 outputs and 9,798 of 9,914 registers proved, the other 116 over 64 random runs of 20,000 cycles without a difference | sign-off |
| Mutants | 85% of 30, 70% of 20 in control logic | 26 of 30 (86.7%), 20 of 20 | mutants |
| Bench | every run passes | 12 of 12 on the RTL; 24 of 24 gate-level runs of the top | bench, gatesim |
| Coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | coverage |
| Static IR drop | top 2.0%, slice 1.0% | top 1.47% VDD, 1.61% VSS; slice 0.38% / 0.34% | sign-off |
| Power | (no limit) | top 143.4 mW with the four slices at TT on the workload (release 1.2: 151.8 mW) | sign-off |
| SLVT share, banned cells | <= 25% a level, none | top 3 SLVT cells of 48,421 (0.0%), slice 3 of 7,020; no banned cell | Vt report |
| Size | corrected plan about 74,400 synthesized | top 41,251 synthesized, 48,421 standard cells placed; slice 5,594 and 7,020 | sign-off, Vt report |

### Release 1.1 and 1.2 (signed off)

The figures come from the release 1.1 build (`runs/release_1_1.rst`): `make signoff` in a clean
checkout of commit `c4dd7b2`, whose sign-off runs are `signoff run signoff/gather_slice.toml` on the
slice's ECO database and `signoff run signoff/gather_engine.toml` on the top's ECO database. Flat
timing, the scan shift simulations, the spare checks, the Vt reports and the project's other scripts
ran on the same outputs. SRAM timing and power rest on the kit's typical-only fakeram views, so those
figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | slice setup +20.8 ps at SS; top +15.5 ps at SS; flat across both levels +3.6 ps at SS | sign-off, flat timing |
| Hold | slack >= 0 at every corner | slice +27.0 ps at SS, +7.6 ps at FF; top +22.0 ps at SS, +7.8 ps at FF; flat +22.9 ps at SS, +7.6 ps at FF | sign-off, flat timing |
| Port registers' clock | within 5% of the period of the mean | top 20.1 ps at SS, 20.1 ps at FF (limit 55.55 ps); slice 16.5 ps | sign-off |
| Sustained throughput | >= 3.0 leaf values a cycle | 3.813 (`bench_leaf_per_cycle`, 16 combiner rows, queue depth 48) | bench, workload |
| Peak throughput | 1.0 value beat a cycle | 1.0 (`bench_peak_beats_per_cycle`) | bench, peak |
| Request latency | <= 7 core cycles to the reorder buffer | 6 on every slice, for every conflict-free request | `make request-latency` |
| Queue fill | every slice's queue usable to its depth | 48 of 48 on every slice, never more | `make queue-fill` |
| Bench | every run passes | 12 of 12 on the RTL; every gate-level run on both netlists of both levels | bench, gatesim |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 | mutants |
| Coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | coverage |
| SLVT share | <= 25% of instances per level | slice 3 cells (0.0%), top 2 cells (0.0%) | Vt report, final netlists (`runs/*_vt.txt`) |
| Banned cells | 0 | 0 at both levels | Vt report, final netlists |
| Static IR drop | top 2.0%, slice 1.0%, 3% in all | slice 0.38% VDD, 0.34% VSS; top 1.48% VDD, 1.63% VSS (with the four slices' power); 1.86% VDD and 1.96% VSS summed | sign-off |
| Size | ~104,000 cells (sheet); corrected plan about 74,400 synthesized (4 x 5,600 + 52,000) | engine as placed 81,460 cells (4 x 7,020 + 53,380), 78% of the sheet's estimate and 109% of the corrected plan; 74,066 synthesized; 17 SRAMs | sign-off |
| Spare cells | about 1 to 2% of each level's placed cells, from the approved list | slice 114 (1.6% of 7,020) in 6 clusters; top 760 (1.4% of 53,380) in 40 clusters; 1,216 in the engine | `scripts/spare_check` |
| Top outline | notch 0.35 W x 0.40 H, at most 61,644.25 um2 | 326.16 x 189.00 um, 61,644 um2 bounding box; slice 74.76 x 88.56 um | floorplan, sign-off |
| Routing | slice to M6, top to M7 | 0 overflow, 0 router violations, 0 DRC and LVS clean at both levels | sign-off |
| Power | (no limit) | slice 23.5 mW; top 151.8 mW with the four slices, at TT on the workload | sign-off |

Cells per level, from the same runs. Synthesized counts include buffers and ties; logic counts leave
them out, as the size check and `all_levels_cells` count; placed counts are the standard cells of the
final netlist without taps, fill and decap, the spares included.

| Level | Synthesized | Logic | Placed |
|---|---|---|---|
| `gather_slice` (each of four) | 5,594 | 5,189 | 7,020 |
| `gather_engine` (own logic) | 51,690 | 46,470 | 53,380 |
| engine in all | 74,066 | 67,226 (`all_levels_cells`) | 81,460 |

The engine has 17 SRAM macros: three in each slice and five in the top.

## What is closed and what is open

Release 1.3 (`runs/release_1_3.rst`):

- Closed: the two faults, each with a bench part that fails on the RTL before the mend and passes
  after it (`+test=chunks` part `loading`; `+test=status` and `+test=resets` parts `handover`); the
  shift constraints time `scan_en` at both levels; the top's clock gates; `gather_slice` SIGNOFF PASS (29 passed) and `gather_engine` SIGNOFF PASS (30 passed) in the clean build's `make signoff`, with their record checks; flat timing across both levels, the scan shift simulations of both levels (top: 9 chains, 17,966 scan flops), the spare checks, the Vt reports and the project's other checks pass in the same run, and each bad case fails as required.
- Closed in the second top layout: the combiner's row storage is kept in per-lane generate blocks,
  so sign-off compares the RTL with the netlist (the first layout's reading inferred a memory that it
  could not map) and the mutant prover tries the survivors (26 of 30); the clock stage moves tree
  buffers that lay far from their flip-flops onto them, which took the worst clock-pin slew at TT
  from 98.5 ps to 27.7 ps; the top's setup margin at SS is +22.1 ps, which meets the +20 ps aimed at.
- CI on clean clones with an empty HOME: `9e2a6e6` (`NUM_CORES=4`, exit 0, 19:32 to 19:58) and
  `350a9d0` before it, which stopped in the four-state reset check because Icarus could not index
  the packed row storage by a loop variable (the reason for `9e2a6e6`).
- Open: `signoff run --release` was not run at either level on this build. The integration notes'
  clock, timing, IR drop and power figures are release 1.3's; the `scan_en` setup of the hand-off
  models and a few other passages still name release 1.1's build. The flows of the clean build ran
  by `make slice-views` and `make eco-gather_engine` in the same clone before its `make signoff`, not
  inside it. `make handoff` ran on the build afterwards (both manifests PASS).
- About 1,090 enable-loaded flip-flops of the top keep a load enable, among them the output ports'
  skid and output registers (review row Z6). The fast-corner hold margin of the top is +2.5 ps.
- Mutant survivor 8 (one combiner lane's gate clock inverted) is judged to change no output by a
  reading of the RTL, not by a proof; 2, 28 and 3 are release 1.1's survivors with their reasons.

Closed (release 1.1 build, `runs/release_1_1.rst`):

- `gather_slice`: SIGNOFF PASS on its ECO database, 29 checks passed in `make signoff` and again
  with `--release`; its `record` check holds every main figure to `runs/signoff.csv`, and they
  repeated exactly. The scan shift simulation of both chains (1,072 and 1,073 flops, the 12 spare
  flip-flops among them), the spare check (6 clusters, 114 cells) and its failing case, and the Vt
  report pass on its routed netlist.
- `gather_engine`: SIGNOFF PASS on its ECO database, 30 checks passed in `make signoff` and 30 again
  with `--release`, among them timing in both modes at every corner, port skew, IR drop, slew, DRC,
  LVS, equivalence with the synthesized netlist and with the RTL, the gate-level runs, the mutants,
  the record and the levels check. Flat timing across both levels passes at both corners. The scan
  shift simulation through the top and the slices passes on the final netlist: 9 chains, 17,961
  scan flops (211, and 2,218 to 2,220 a chain, the spare flip-flops of both levels among them),
  18,217 shift cycles. The spare check (40 clusters, 760 cells) and the Vt report pass.
- `make handoff` built both levels' views from the signed-off databases, with each level's spare
  list (19:12 to 19:14 on the release build; the engine's folder 419 MB: GDS 105.8 MB, SPEF 100.2 MB a
  corner, Liberty 0.6 MB a corner, LEF 0.1 MB; the slice's 66 MB).
- The bench on the RTL (12 runs), coverage, mutants (27 of 30), the four-state reset check
  (`make reset-xcheck`), the request latency check (`make request-latency`), the queue fill check
  (`make queue-fill`), the reference model's self-test, the cell list and Vt reports, and constraints
  for both levels and modes.
- CI on a clean clone of commit `d60fdd6` (the release's records and documents; later commits change
  documents only) with an empty HOME (`NUM_CORES=4`): exit 0 in 903 s (on `2d5b73c` also, in 803 s): bench, mutants, coverage, reset, request latency and queue fill checks, the scan shift
  simulation's own cases in both simulators, the slice flow through global placement with spares and
  its flow checks, and early sign-off of both levels (PARTIAL, every judged check passing).

Closed for release 1.2 (release build, `runs/release_1_2.rst`; development build, `runs/eco1.rst`):

- `make signoff` from a clean checkout of `b879d7e`: SIGNOFF PASS `gather_slice` (29 passed),
  `gather_engine` (30 passed) and `gather_engine_eco1` (31 passed) in one run, and `--release` on
  `gather_engine_eco1` (31 passed). Release 1.1's levels and the ECO's layout repeated the development
  build byte for byte. `gather_engine_eco1`: `[frozen]` 15 of 15 (`cells_added`, `cells_removed`,
  `cells_resized` and `cells_moved` 0, `nets_rerouted` 54, M6 to M9 and V5 to V9 unchanged),
  equivalence with the resynthesized patch, the patched bench (12 of 12) and every gate-level run on
  both netlists, coverage (99.7% lines, 99.2% branches), mutants of the patched RTL (27 of 30, 20 of
  20), setup WNS +15.4 / +216.1 / +283.3 ps and hold +21.8 / +14.4 / +7.8 ps at SS / TT / FF, DRC,
  LVS and IR drop (1.48% VDD, 1.63% VSS). Flat timing across the slices and the ECO's top: slow setup
  +5.0 ps, hold +22.9 ps; fast setup +290.2 ps, hold +7.6 ps. The spare check with the ECO's list (23
  used), its failing case, the splice's failing case and the scan shift simulation through the chains
  that hold the used spare flip-flops passed in the run.
- `gather_engine_eco1` recorded with `--record` on the development build before the clean run.
- CI on a clean clone of commit `b879d7e` with an empty HOME (`NUM_CORES=4`): exit 0 in 1,054 s,
  with revision 2's bench, coverage and mutants on the patched copy beside release 1.1's.

- `make handoff` on the release build (02:05 to 02:09): both levels' views of release 1.1, and
  revision 2's in `build/handoff/eco1` (the top's folder 420 MB: GDS, netlists, SPEF at SS, TT and FF,
  SDC, LEF, Liberty at slow, fast and typical, the spare list and the change list `eco1_spares.txt`
  and `eco1_nets.txt`; manifest verdict PASS).

Open:

- Release 1.2 leaves release 1.1's rows below as they are, since the ECO does not touch them. The
  control reset's metastable window at the two registers that sample the `CLEAR` decode is not
  simulated (review row Y6), and release 1.1's scan test patterns do not fit revision 2.
- The top's setup margin at SS is +15.5 ps in sign-off and +3.6 ps in flat timing, short of the
  +20 ps aimed at in both (release 1.0: +9.2 and +4.7 ps). The worst paths run from `off_tready` to
  the offset stream's skid registers. The port's trunk still carries a hold cell (HB4xp67, 123.1 ps)
  that the tree stage's hold repair put there for the port's late registers, while the skid registers
  that capture these paths are clocked 51.7 ps before the launch's reference; flat timing counts the
  input budget from the mean of both levels' registers, which lies 9.2 ps after the top's own mean,
  and loses that too. Placing the port's hold delay at the late registers alone is the next step.
- Slice 3, under the notch, is clocked later than the others: in flat timing its registers' mean is
  43.3 ps after the top's own registers' mean at the slow corner, against 4.3 to 17.1 ps for slices 0
  to 2 (26.2 to 39.0 ps after those three). Its branch starts at the clock port's buffer on the west
  edge. The tree does nothing more about it; flat timing judges it and passes.
- The slice's hold cells rose from 601 to 675 (9.6% of its cells): with port buffers that are plain
  buffers, its input budget's minimum delay of 0 after the mean now takes a hold cell at the register.
- Three mutants of the top survive, each with its reason in `runs/release_1_0.rst`: two break the third
  and fourth request arrival of a slice's queue in one cycle, which the expander never sends (review
  row W1), and one drops a reset that another register's reset makes redundant. The score meets its
  bar.
- The project's flat timing prints a warning for each open output of a spare gate (896), which it reads
  as a net with no load; it fails on any warning while reading parasitics, not on these.

## Release 1.2

The make targets named in this section are those of commit `b879d7e`, at which release 1.2 is built.

Release 1.2 is built from commit `b879d7e`. It is revision 2 of the top, made as metal-only ECO 1 on release 1.1's routed top: the slice,
the ports, the pins, the constraints and every cell and its place stay as release 1.1 has them. It adds
`CLEAR` bit 2 `RELEASE_CHUNK`, which returns a Loaded chunk to Empty when no job is under way, the
sticky `STATUS` bit 5 `RELEASED`, and `ID` `0x54474532` (interface, sections Releasing a chunk and
Revision 1). Release 1.1's RTL, bench, constraints and flow scripts are unchanged, so `make` rebuilds
its database; revision 2's RTL and bench are the patches in `eco/`, which `make eco1-copy` applies to a
copy and `make eco1-synth` synthesizes with the top's own settings.

- `flow/gather_engine_eco1/eco.tcl` rewires 23 of the top's 760 spares (20 gates and three
  SDFHx1 flip-flops in clusters c00, c04, c05 and c06) on release 1.1's final top database: spare inputs
  move off their tie cells onto the new nets, spare outputs drive the changed registers' D pins, and no
  cell is added, removed, resized or moved. The 54 nets whose pins change are routed again on M2 to M5
  in a scratch session in which every other net is held as special wiring
  (`flow/lib/eco_scratch_route.tcl`), spliced into the patched DEF (`scripts/def_splice`) and loaded
  into the patched database (`flow/lib/eco_load_routes.tcl`); the flow's report and GDS steps finish it
  as flow variant `eco1` (`make eco1-gather_engine`). The masks that change are M1 (via landings), V1,
  M2 to M5 and V2 to V4; V5 to V9, M6 to M9 and the base layers are unchanged.
- `signoff/gather_engine_eco1.toml` includes the locked `gather_engine_eco1.limits.toml` (the top's
  limits and goals of zero cells added, removed, resized and moved) and judges the ECO's layout against
  the resynthesized patch, with the patched bench at RTL and on the ECO's netlist, and a `[frozen]`
  table on release 1.1's final top database that holds the base layers, ports, pins, pin order, outline,
  clock tree, M6 to M9 and V5 to V9.
- `scripts/spare_check --used` lists the spares that the ECO used, by the ECO script's roles, and
  fails a spare that is used but not named (`make spares-broken-eco1`). `make signoff` runs ECO 1 and
  its sign-off after release 1.1's, and `make handoff` writes revision 2's views with the ECO's change
  list into `build/handoff/eco1`.

`runs/eco1.rst` records the ECO: the patch, each spare used, the nets and layers, the frozen check, the
changed paths' slack before and after, and what failed or went unchecked.

Release 1.2 is rebuilt from its commit `b879d7e`: `make signoff` there builds and signs off release
1.1's levels, runs ECO 1 and signs off `gather_engine_eco1`, and `make handoff` writes both views.
Release 1.1 is rebuilt from `c4dd7b2` (or from `b879d7e`). Release 1.0 is rebuilt from its commit, as the section below gives. Review rows Y1 to Y7 in
`doc/design_review.rst` give the plan's findings and the two that moved the release to the cycle after
the `CLEAR` decode.

## Release 1.1

Release 1.1 is built from commit `c4dd7b2`. Changes since release 1.0, all in the flow and its checks
(the RTL is unchanged):

- Spare cells for fixes that change metal only: 6 clusters of 19 cells in each slice and 40 at the
  top (14 gates, two SDFHx1 scan flip-flops and three tie cells a cluster, all RVT from the approved
  list), made by script in the stitching step, inputs tied, outputs open, flip-flops clocked from
  `clk` and on the scan chains (specification, section Spare cells). `scripts/spare_check` lists them
  by cluster and fails on a missing, resized, untied, loaded or unchained spare; `make spares-broken`
  shows it failing on one fault of each kind. `make handoff` writes each level's spare list.
- Port buffers are BUFx2; the clock tree stage moves port registers far from their clock's mean to a
  leaf near it before the timing repair; the top repairs hold to 8 ps with 15 ps kept at the macros'
  clock pins (in release 1.0, 15 ps everywhere put most of the top's hold cells on scan hops).
  `scripts/hold_census` (`make hold-census-LEVEL`) counts hold cells by what they delay: the top has
  1,595 (3.0% of its cells) against 3,094 (5.7%) in release 1.0, and none of its port buffers is a
  hold cell.
- The slice ECO gained a setup round, and both ECOs retry a detailed route that stops on a pin
  without access point (DRT-1231) and take the tree's non-default rules off before their first round.
- The scan shift simulation runs in Verilator on cell models written from the kit's Liberty
  (`scripts/cell_models`); Icarus stays selectable (`SCAN_SIMULATOR=icarus`).
- The slice's `cells` limit is 11,200, as the locked limits now give it (44,000 until release 1.0).

The development build that the record was taken from is in `runs/release_1_1_development.rst`; the
clean build repeated its figures exactly.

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
| `rtl/` | SystemVerilog RTL, one module per file (revision 2) |
| `eco/` | release 1.2's RTL and bench patches (ECO 1), for commit `b879d7e` only |
| `macros/` | the project's simulation model of `fakeregfile_64x64` |
| `tb/` | reference model, its self-test and the top-level bench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level, shared procedures in `flow/lib`, and release 1.2's ECO script (`flow/gather_engine_eco1`, for commit `b879d7e` only) |
| `scripts/` | cell list, Vt report and excerpts, floorplan check, spare check, hold census, DEF splice, net layers, changed paths, scan-shift simulation and its cell models, four-state reset check, request latency, queue fill, flat timing, bump feed points, file dates, layout picture, path summary, hand-off manifest, side-by-side runner |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of both levels, the locked limits, and release 1.2's ECO configuration (for commit `b879d7e` only) |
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
reset check, request latency, queue fill, spare checks), with independent steps side by side. It took
2 hours 56 minutes at 8 threads for release 1.1 and is not part of CI; for release 1.3 the slice's flow
took 77 minutes, the top's 3 hours (its detailed route 132 minutes) and the sign-off steps 30 minutes. `make handoff` then writes the
hand-off views into `build/handoff`; `make pictures`, `make vt-excerpts`, `make spare-excerpts` and
`make hold-census-LEVEL` write the pictures, excerpts and counts that `runs/` keeps. The Makefile first gives every tracked file the date recorded with its content
(`scripts/restamp`, kept in `build/stamps.json`), so a fresh checkout of the same content redoes no
stage.
