# Stonefly-TGE gather engine

The gather engine is the nested-list take and gather stage of one query pipeline of a database query
accelerator. It holds a column chunk in 12 slice SRAMs, takes a selection of parent rows on a 128-bit
AXI4-Stream, walks up to four list levels, and sends the gathered list offsets and leaf values on two
128-bit AXI4-Streams. It is built for ASAP7 at 900 MHz with a yield-approved cell list, as a hardened
gather-slice partition placed four times plus a top level with five more SRAMs.

![gather_engine floorplan](runs/gather_engine_floorplan.png)

The picture is the top's floorplan: the four slices in the southern band, the bus channel over them,
the level queues and reorder buffer macros against the north edge of the west arm, and the notch for
the decompressor in the northeast corner. The slice after global routing is in
`runs/gather_slice_global_route.png`.

**Status: not signed off.** Both levels have been synthesized and placed, and the slice has been taken
through the clock tree and global routing. Neither level has reached GDS or a whole sign-off run yet.

## Targets and results

Figures from commit `226d825` unless a row says otherwise. Bench figures are from
`signoff run signoff/gather_engine.toml --only lock,design,bench` on the RTL, flow figures from the run
records in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns) | placed WNS: slice +219 ps; top +102.8 ps with `scan_en` low, -47.4 ps with it free (estimates) | runs/runs.rst |
| Sustained throughput | >= 3.0 leaf values a cycle | 3.813 at `229c3d7` (3.871 at `226d825`) | bench, workload |
| Peak throughput | 1.0 value beat a cycle | 1.0 (`bench_peak_beats_per_cycle`) | bench, peak |
| Bench | every run passes | 10 of 11 runs pass; resets fails | bench |
| Setup and hold, SS with OCV; hold at FF | slack >= 0 | not yet measured after routing | |
| SLVT share | <= 25% of instances per level | slice 0% at synthesis (SLVT kept out of synthesis) | vt report |
| Banned cells | 0 | 0 in the synthesized slice | vt report |
| Static IR drop | <= 3% per rail (top 2.0%, slice 1.0%) | not yet measured | |
| Size | ~104,000 cells, 17 SRAMs | slice 5,600 synthesized (6,700 placed), top 58,965 synthesized at `226d825` (57,000 placed), 51,664 in the flow's synthesis at `229c3d7` (buffers and ties included); 17 SRAMs | synthesis |
| Top outline | notch 0.35 W x 0.40 H | 326.16 x 189.00 um, 61,644 um2 bounding box, 51,906 um2 core less notch | floorplan |

## What is closed and what is open

Closed: the interface and specification documents, the reference model (its self-test passes), the
bench's workload and peak figures on the RTL, the cell list and Vt report, constraints for both levels
and modes, the slice flow through global placement in CI, the early sign-off of the top's constraints
(PARTIAL, all judged checks pass).

Open:

- The bench's resets run fails on the RTL (watchdog after a core reset mid-packet). It is listed in
  `tb/pending`. Mutants and coverage are not run yet, because the bench does not pass whole.
- The top's synthesized size is near the size check's ceiling (1.5 x 32,000): 51,664 cells (buffers and ties included) at `229c3d7`
  in the flow's synthesis, not yet judged by the size check, which leaves buffers and ties out. The top placement figures are from the
  larger RTL of `226d825`.
- The slice's detailed routing (run 5) had reached 4 violations and had not finished at this commit;
  GDS, views from the routed slice, the top's clock tree and routing, and the whole sign-off run at both levels are not done.
- Flat timing across the hierarchy, the four-state reset simulation, the scan-shift simulation of the
  routed netlists.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | the project's simulation model of `fakeregfile_64x64` |
| `tb/` | reference model, its self-test and the top-level bench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level, and shared procedures in `flow/lib` |
| `scripts/` | cell list, Vt report, floorplan check, scan-shift simulation, layout picture |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of both levels |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed
off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and GNU make.

## Test

```
bash .ci/run
```

runs `make ci`: the reference model's self-test, `signoff run --only lock,design,bench` on the top and
`--only lock,design` on the slice, the slice flow through global placement with its flow checks, and
`signoff run --early` on both levels.
