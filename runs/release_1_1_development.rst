Release 1.1 development build: spare cells and the hold clean-up
=================================================================

This records the development build of release 1.1 in the repository's own checkout, from an empty
build folder, with every flow stage of the build at 8 threads (``NUM_CORES=8``), as ``make signoff``
runs them. The experiments on the top's clock tree below ran at 4 threads on early slice views and are
not part of the build.
Its purpose is to reach sign-off at both levels with the spare cells and the hold changes, and to
record the main figures (``--record``) that the clean ``make signoff`` of the recorded commit is then
held to. Every figure below names the step that made it; the clean build has not run yet.

What changed since release 1.0
------------------------------

- Spare cells at both levels (specification, `Spare cells`): 6 clusters of 19 cells in each slice and
  40 at the top, made by ``flow/lib/spares.tcl`` in the stitching step from each level's plan
  (``flow/LEVEL/spare_plan.tcl``), listed and checked by ``scripts/spare_check``.
- Port buffers are BUFx2 (``BUFFER_PORTS_ARGS``); in release 1.0's final netlists most were hold cells.
- The clock tree stage moves each port register more than 20 ps from its clock's mean to a leaf of the
  same source (port or clock gate) near it, before the timing repair (``flow/lib/port_clocks.tcl``,
  shared with the top ECO's port-register round).
- The top repairs hold to 8 ps (was 15 ps) beyond the SDC's 8 ps uncertainty, with 15 ps of hold
  uncertainty at the macros' clock pins in the flow's sessions only
  (``flow/gather_engine/hold_margins.tcl``).
- The slice ECO gained a setup round; both ECOs legalize new cells a site clear of their neighbours
  (slice) and retry a detailed route that stops with DRT-1231 (``flow/lib/eco_route.tcl``).
- The slice's ``cells`` limit is 11,200, as the locked limits now give it.

What failed on the way, and what each failure changed
-----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Failure and change
   * - slice, main global placement
     - With the spare flip-flops dont_touch from their creation, the placer's timing-driven buffering
       stopped (ODB-1211, RSZ-3006 on a net into ``spare_c03_dff_0/SI``). The flip-flops are now free
       until the end of the clock tree stage.
   * - slice, global route stage
     - Its hold repair stopped with RSZ-3009 on ``spare_c03_dff_0/QN``: OpenROAD stops rather than
       passing a dont_touch flip-flop's scan path by. The flip-flops are now free while that stage
       repairs and while the ECOs edit (``flow/lib/spares_free.tcl``, ``spares_keep.tcl``).
   * - slice, placement check (``make check-gather_slice`` in a scratch copy)
     - 204 supply pins of spare gates and tie cells on no supply net: ``global_connect`` passes dont_touch
       cells by. The spares are now connected before they are made dont_touch; the check passed after.
   * - top, clock tree (early views)
     - 2,712 hold cells after the tree, 1,815 of them on scan hops (``scripts/hold_census``). Before the
       repair, 1,769 of the 9,259 scan hops missed 15 ps of hold and 556 missed 8 ps, with skew within
       10 ps on most of them: the margin, not skew, put the cells there. With the margin at 8 ps and
       15 ps at the macros' clock pins, the same tree took 1,336 hold cells, 587 of them on scan hops.
   * - slice, flow's final report
     - Setup -2.73 ps at the slow corner in the flow's own extraction (request queue read pointer to
       its empty flag): the slice ECO gained a setup round.
   * - slice ECO, detailed route
     - DRT-1231 on ``request_queue/entries[691]/SI`` in the first round, twice, on a pin that no edit
       touched: ``flow/lib/eco_route.tcl``. With that retry the round then stalled at 241 spacing
       violations after 38 minutes, 240 of them on the existing wires of gated clock nets that carry
       the tree's double-spacing rules (``CTS_NDR_*``), which the flow's route had left clean. The
       ECOs now take those rules off before their first round; the whole slice ECO (three rounds)
       then took 8 minutes and ended at 0 violations.

The slice
---------

``make slice-views`` (flow to GDS, ECO, views) from 10:47 to 13:38 UTC, the last ECO run 13:29 to
13:38, at commit ``1b1a1d4``; sign-off with ``--record`` 13:38 to 13:44. The flow's final report read
setup -2.73 ps at the slow corner; the ECO took it to +20.8 ps and hold at the fast corner from -8.9 ps
to +7.6 ps:

::

    ECO start, slow: setup -2.73 ps, hold 19.01 ps
    ECO bank_clock, slow: setup -2.67 ps, hold 13.55 ps
    ECO setup, slow: setup 20.58 ps, hold 13.55 ps
    ECO hold, slow: setup 20.84 ps, hold 26.96 ps
    ECO hold, fast: setup 342.87 ps, hold 7.62 ps
    SIGNOFF PASS gather_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (``gather_slice``)
     - Release 1.0
     - Release 1.1 development build
   * - setup, func, SS / TT / FF (ps)
     - +32.2 / +338.9 / +386.6
     - +20.8 / +323.8 / +383.7
   * - setup, shift, SS (ns)
     - +6.686
     - +6.605
   * - hold, SS / TT / FF (ps)
     - +22.1 / +16.3 / +8.1
     - +27.0 / +14.6 / +7.6
   * - port registers' clock from the mean (ps)
     - 
     - 16.5
   * - clock slew (ps)
     - 
     - 25.4
   * - static IR drop
     - 0.47% VDD, 0.51% VSS
     - 0.38%
   * - cells synthesized / placed
     - 5,594 / 6,846
     - 5,594 / 7,020
   * - cell area (um2), utilization
     - 1,262.7
     - 1,278.0, 59.9%
   * - power at TT on the workload
     - 23.5 mW
     - 23.5 mW (clock 0.69 mW)
   * - Vt mix (final netlist)
     - 58.5% LVT, 41.5% RVT, 0 SLVT
     - 52.4% LVT, 47.5% RVT, 3 SLVT cells
   * - scan flops on chains
     - 2,133
     - 2,145 (12 spare flip-flops)

Worst paths from sign-off's reports (``scripts/path_summary``):

.. table:: gather_slice, func mode

   ========  ==========  =============================================  =========================================================  ==========  ==========================================================  ==========  =========
   Check     Slack (ps)  Startpoint                                     Endpoint                                                   Depth       Largest stage                                               Stage (ps)  Skew (ps)
   ========  ==========  =============================================  =========================================================  ==========  ==========================================================  ==========  =========
   setup SS  +20.8       ``request_queue/read_pointer[10]$_SDFF_PP0_``  ``request_queue/empty$_SDFF_PP1_``                         13 + 2 buf  ``request_queue/_5556_/Y (NAND5xp2_ASAP7_75t_R)``           162.5       -38.7
   setup SS  +49.0       ``request_queue/read_pointer[10]$_SDFF_PP0_``  ``request_queue/read_gate/gate``                           10 + 2 buf  ``request_queue/_5556_/Y (NAND5xp2_ASAP7_75t_R)``           162.5       -93.2
   setup SS  +70.2       ``request_queue/read_pointer[10]$_SDFF_PP0_``  ``value_lane/validity_cache/cached_address[0]$_DFFE_PP_``  12 + 2 buf  ``request_queue/_5556_/Y (NAND5xp2_ASAP7_75t_R)``           162.5       -44.5
   hold SS   +27.0       ``value_lane/read_tag[5]$_DFF_P_``             ``value_lane/response_tag[5]$_DFF_P_``                     1           ``value_lane/read_tag[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)``  57.8        +33.5
   hold FF   +7.6        ``fill_writer/validity_data[10]$_DFF_P_``      ``validity_bank/memory``                                   1 + 1 buf   ``hold2014/Y (HB4xp67_ASAP7_75t_R)``                        39.9        +36.1
   ========  ==========  =============================================  =========================================================  ==========  ==========================================================  ==========  =========

Project checks on the slice's final database and netlist, all passing: ``make spares-gather_slice``
(``SPARES PASS gather_slice: 6 clusters, 114 cells (84 gates, 12 flip-flops, 18 tie cells)``, the list
in ``runs/gather_slice_spares.txt``), ``make spares-broken`` (every one of the six planted faults
reported, exit 1 as required), ``make scan-gather_slice`` (2 chains of 1,072 and 1,073 flops, 2,145
scan flops, Icarus), ``make vt-final-gather_slice`` (0 banned cells).

Where the slice's hold delay sits (``scripts/hold_census`` on the final database): 675 hold cells,
9.6% of 7,020, against 601 (8.8% of 6,846) in release 1.0.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Why
   * - port inputs
     - 235
     - The SDC gives every input a minimum delay of 0 after the clock's mean, so a path from a pin to
       an input register needs the register's hold time and the 8 ps margin beyond the 8 ps hold
       uncertainty. In release 1.0 the input buffers were themselves hold cells (230 HB3xp67) and
       gave most of that delay; now they are BUFx2 and a hold cell at the register gives it.
   * - register to register
     - 262
     - Skew between the gated and ungated branches (37 ps of clock skew in sign-off) on short paths
       such as queue entry to entry.
   * - macro inputs
     - 140
     - The banks' input pins need about 50 ps of hold at every corner.
   * - scan stitching
     - 38
     - Scan hops between neighbours on different gated branches.

The port buffers are 230 BUFx2 and one BUFx8 on the inputs and 79 BUFx2 on the outputs. The slice's
hold cells did not fall, because its margin was already 8 ps and its input budget needs the delay.

The top
-------

``make eco-gather_engine`` against the final slice views from 13:43 UTC, at commit ``544658d`` from
the clock tree stage on (the first tree, at ``1b1a1d4``, was stopped in global routing for the change
below). The stitching chained 211 ``ctl_clk`` flip-flops and 9,170 ``clk`` flip-flops, the 80 spare
flip-flops among them, ahead of the slices' chains; 760 spare cells in 40 clusters.

Port registers at the tree stage (``FLW-0964`` to ``FLW-0966``): the first tree left 146 port
registers more than 20 ps from the mean with no leaf near the mean within 30 um, the worst
``packer/off_port/skid_data[121]`` 53.5 ps late (51.5 ps after the moves), the output streams' and
fill router's registers at the die's edges. With a 45 um reach, 149 of 208 moved and the worst was
30.2 ps (``fill/beat_data[47]``). The tree then took 1,298 hold buffers.

The slices' clock branches (``FLW-0941``, slow corner): slices 0 to 2 reach their registers 3.7 to
11.9 ps ahead of the top's register mean; slice 3, under the notch, has no tap early enough and
arrives 27.8 ps after it (358.3 ps against 330.5 ps), because its branch starts at the clock port's buffer
on the west edge and crosses the die to the pin. The tree does nothing more about it: the flow's hold and setup repairs
see the late slice through its timing view, and flat timing judges it.

Global route (14:23): worst setup +3.0 ps in the flow's estimate, 0 overflow. Detailed route
(14:24 to 15:03): 25,302 violations at its first iteration, 0 at the end, 39 minutes. ECO start
(15:08) in the flow's extraction: setup +17.3 ps at the slow corner, hold -3.5 ps at the fast corner,
the worst port register 22.2 ps from the mean (no port-register round needed), no slew pin over its
limit. The hold round (15:08 to 15:23) buffered 140 nets and took hold at the fast corner to
+7.2 ps, with setup +17.35 ps at the slow corner, in the flow's extraction:

::

    ECO start, slow: setup 17.33 ps, hold 5.70 ps, slew 285.4 ps at fill/_608_/Y, 0 pins over the limit
    ECO start, fast: setup 281.47 ps, hold -3.52 ps
    ECO hold, slow: setup 17.35 ps, hold 20.98 ps
    ECO hold, fast: setup 281.47 ps, hold 7.18 ps

Sign-off's extraction has not judged the top yet, so whether the setup target of +20 ps at SS is met
is open; in the flow's extraction it is 2.7 ps short.

The scan shift simulation through the slices, in Verilator (``scripts/scan_shift_sim --simulator
verilator``), on the top's routed netlist before its ECO with the slice's netlist as the block: PASS,
9 chains, 17,961 scan flops (the 80 spare flip-flops of the top and 12 in each slice among them), 164
s. Icarus on a netlist of the same top written at global route took 91 minutes, with the same chain
lengths.

Project checks on the top's final database (15:27): ``make spares-gather_engine`` gives ``SPARES PASS
gather_engine: 40 clusters, 760 cells (560 gates, 80 flip-flops, 120 tie cells)`` (the list in
``runs/gather_engine_spares.txt``); ``make vt-final-gather_engine`` passes with 53,380 standard cells,
56.3% RVT, 43.7% LVT, 2 SLVT cells and 0 banned (release 1.0: 54,315 cells).

Where the top's hold delay sits (``scripts/hold_census``, final database): 1,595 hold cells, 3.0% of
53,380, against 3,094 HB4xp67 (5.7% of 54,315) in release 1.0.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Why
   * - scan stitching
     - 685
     - Scan hops whose hold slack is under the 8 ps margin, mostly with little skew; at release 1.0's
       15 ps three times as many hops needed a cell.
   * - register to register
     - 580
     - Short paths between leaves of different arrival.
   * - port inputs
     - 283
     - The input budget's minimum delay of 0 after the mean, as in the slice.
   * - macro inputs
     - 47
     - The SRAMs' and slices' input pins, which keep 15 ps of hold uncertainty in the flow.

The port buffers are 319 BUFx2 and one BUFx8 on the inputs, and 343 BUFx2 and two BUFx3 on the
outputs; none is a hold cell (release 1.0: 312 HB3xp67 inputs, 158 HB1xp67 outputs).

Top sign-off with ``--record`` (15:27 to 15:42, commit ``6a99172``):

::

    SIGNOFF PASS gather_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (``gather_engine``)
     - Release 1.0
     - Release 1.1 development build
   * - setup, func, SS / TT / FF (ps)
     - +9.2 / +198.6 / +289.2
     - +15.5 / +215.9 / +283.2
   * - setup, shift, SS (ns)
     - +0.994
     - +1.023
   * - hold, SS / TT / FF (ps)
     - +31.0 / +21.3 / +7.2
     - +22.0 / +14.3 / +7.8
   * - port registers' clock from the mean, SS (ps, limit 55.55)
     - 41.4
     - 20.1
   * - register clock skew (ps), clock slew (ps)
     - 88.8, 35.4
     - 66.6, 53.2
   * - static IR drop (worst rail, with the four slices)
     - 1.62%
     - 1.63%
   * - cells placed, cell area (um2), utilization
     - 54,315, 7,283.8, 59.4%
     - 53,380, 7,209.1, 59.3%
   * - power at TT on the workload
     - 151.7 mW
     - 151.8 mW (clock 6.5 mW)
   * - mutants, control mutants, coverage
     - 27 of 30, 20 of 20, 99.7% / 99.2%
     - 90.0%, 100%, 99.7% / 99.2%

The worst setup paths at SS still run from ``off_tready`` to the offset stream's skid registers, now
+15.5 ps against +9.2 ps and short of the +20 ps aimed at. The port's trunk again carries a hold cell
(``hold8996``, HB4xp67, 123.1 ps), which the tree stage's hold repair put there for the port's late
registers, while the skid registers that capture these paths sit 51.7 ps earlier than the launch's
reference. The port registers now come out of the tree stage within 30 ps of the mean, but the
registers of one port still spread over both sides of it, and a shared trunk serves the late ones'
hold at the early ones' setup. That is what limits the margin, and the next step is to place the
port's hold delay at the late registers alone.

.. table:: gather_engine, func mode

   ========  ==========  ====================================================  ==============================================  =========  ============================================================================  ==========  =========
   Check     Slack (ps)  Startpoint                                            Endpoint                                        Depth      Largest stage                                                                 Stage (ps)  Skew (ps)
   ========  ==========  ====================================================  ==============================================  =========  ============================================================================  ==========  =========
   setup SS  +15.5       ``off_tready``                                        ``packer/off_port/skid_data[125]$_DFFE_PP_``    3 + 6 buf  ``hold8996/Y (HB4xp67_ASAP7_75t_R)``                                          123.1       -51.7
   setup SS  +15.7       ``off_tready``                                        ``packer/off_port/skid_data[129]$_DFFE_PP_``    3 + 6 buf  ``hold8996/Y (HB4xp67_ASAP7_75t_R)``                                          123.1       -51.6
   setup SS  +16.4       ``off_tready``                                        ``packer/off_port/skid_data[130]$_DFFE_PP_``    3 + 6 buf  ``hold8996/Y (HB4xp67_ASAP7_75t_R)``                                          123.1       -51.6
   hold SS   +22.0       ``fill_data[49]``                                     ``fill/beat_data[49]$_DFF_P_``                  0 + 2 buf  ``place7938/Y (BUFx3_ASAP7_75t_L)``                                           33.1        +56.4
   hold FF   +7.8        ``sequencer/input_fifo/beats/entries[43]$_DFFE_PP_``  ``reorder/combiner/slot_data[1744]$_DFFE_PP_``  0 + 1 buf  ``sequencer/input_fifo/beats/entries[43]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)``  26.1        +55.2
   ========  ==========  ====================================================  ==============================================  =========  ============================================================================  ==========  =========

Both levels are now recorded in ``runs/signoff.csv`` from this build.

Not run in this build
---------------------

The flat timing of both levels and the scan shift simulation on the top's final netlist did not run in
this build. They ran in the clean ``make signoff`` of the recorded commit, which repeated this build's
layouts and figures exactly, with the ``--release`` runs and ``make handoff`` after it
(``runs/release_1_1.rst``). A flat timing run on this build's two layouts afterwards, while the clean
build ran, gave the same figures as that build's.
