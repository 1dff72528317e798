Release 1.1: clean-checkout build and sign-off
==============================================

Release 1.1 rests on one ``make signoff`` at 8 threads (``NUM_CORES=8``) in a clean clone of commit
``c4dd7b2`` with an empty build folder, started at 15:58:21 UTC and ended at 18:54:49 UTC with exit 0
(2 hours 56 minutes), with no stop, restart or step run by hand. The checkout did not move during the
run. Its sign-off runs are those of ``make signoff``, without ``--record``, so their ``record`` check
held every main figure to ``runs/signoff.csv`` as the development build
(``runs/release_1_1_development.rst``) recorded it. The ``--release`` runs, ``make handoff`` and the
hold census ran afterwards on the same build folder. Every figure below names its run.

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Step
   * - 15:58 to 16:51
     - slice flow: synthesis (to 15:59), floorplan, placement (to 16:02), clock tree (16:03), global
       route (16:04), detailed route (16:04 to 16:49, 45.5 minutes, 5,008 violations at the first
       iteration, 0 at the end), final report
   * - 16:51 to 17:00
     - slice ECO (three rounds, to 16:59), then the slice's views at slow, fast and typical, each in a
       session of its own
   * - 17:00 to 17:10
     - beside the top's flow: the slice's sign-off run (to 17:09), its scan shift simulation and Vt
       report, the four-state reset check, the request latency and queue fill checks, the slice's
       spare check and its failing case; all passed
   * - 17:00 to 18:17
     - top flow against the final slice views: synthesis (to 17:02), floorplan, placement (to 17:14),
       clock tree (to 17:21), global route (to 17:29), detailed route (17:29 to 18:12, 43.4 minutes,
       25,302 violations at the first iteration, 0 at the end, 24.5 GB peak), fill, final report
   * - 18:17 to 18:38
     - top ECO: start in the flow's extraction setup +17.33 ps slow, hold -3.52 ps fast; one hold round;
       end setup +17.35 ps slow, hold +7.18 ps fast
   * - 18:38 to 18:53
     - the top's sign-off run, beside its scan shift simulation (Verilator, to 18:41), Vt report and
       spare check
   * - 18:53 to 18:55
     - flat timing of both levels, slow and fast corners

The flow repeated the development build exactly. Every flow stage's metrics file of both levels equals
the development build's, the final netlists and DEF files of both levels are equal byte for byte (the
GDS files differ in their time stamps), and the sign-off figures of both levels are equal to the
recorded ones; the only figure that differs is the RTL simulation's run time.

Verdicts
--------

::

    SIGNOFF PASS gather_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (make signoff, 17:09)
    SIGNOFF PASS gather_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults                 (make signoff, 18:53)
    SIGNOFF PASS gather_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release, 18:57 to 19:05)
    SIGNOFF PASS gather_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults                 (--release, 18:57 to 19:12)

After the build, on the same build folder: ``signoff run --release`` at both levels (18:57 to 19:12, the
slice at 4 threads beside the top at 8), ``make handoff`` (19:12 to 19:14: both levels' views, each
level's spare list, the engine's folder 419 MB), ``make vt-excerpts``, ``make spare-excerpts``, the
layout pictures (``make pictures``' commands) and ``scripts/hold_census`` on both final databases.
Both levels were then recorded again from the release build's runs with ``--record`` (slice 19:12 to
19:22, ``SIGNOFF PASS gather_slice: 28 passed``; top 19:22 to 19:37, ``SIGNOFF PASS gather_engine: 29
passed``; ``record`` not applicable in both): ``runs/signoff.csv`` came out unchanged, byte for byte.

Main figures
------------

Sign-off runs of ``make signoff``; release 1.0's from its release record.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gather_slice`` 1.0
     - ``gather_slice`` 1.1
     - ``gather_engine`` 1.0
     - ``gather_engine`` 1.1
   * - setup, func, SS / TT / FF (ps)
     - +32.2 / +338.9 / +386.6
     - +20.8 / +323.8 / +383.7
     - +9.2 / +198.6 / +289.2
     - +15.5 / +215.9 / +283.2
   * - setup, shift, SS (ns)
     - +6.686
     - +6.605
     - +0.994
     - +1.023
   * - hold, SS / TT / FF (ps)
     - +22.1 / +16.3 / +8.1
     - +27.0 / +14.6 / +7.6
     - +31.0 / +21.3 / +7.2
     - +22.0 / +14.3 / +7.8
   * - port registers' clock from the mean, SS (ps, limit 55.55)
     - 
     - 16.5
     - 41.4
     - 20.1
   * - register clock skew, clock slew at TT (ps)
     - 
     - 37.0, 25.4
     - 88.8, 35.4
     - 66.6, 53.2
   * - static IR drop VDD / VSS
     - 0.47% / 0.51%
     - 0.38% / 0.34%
     - 1.48% / 1.62%
     - 1.48% / 1.63%
   * - cells synthesized / logic / placed
     - 5,594 / 5,189 / 6,846
     - 5,594 / 5,189 / 7,020
     - 51,690 / 46,470 / 54,315
     - 51,690 / 46,470 / 53,380
   * - cell area (um2), utilization
     - 1,262.7, 59.7%
     - 1,278.0, 59.9%
     - 7,283.8, 59.4%
     - 7,209.1, 59.3%
   * - Vt mix (final netlist)
     - 58.5% LVT, 41.5% RVT, 0 SLVT
     - 52.4% LVT, 47.5% RVT, 3 SLVT cells
     - 56.1% RVT, 43.9% LVT, 5 SLVT cells
     - 56.3% RVT, 43.7% LVT, 2 SLVT cells
   * - power at TT on the workload
     - 23.5 mW
     - 23.5 mW
     - 151.7 mW with the four slices
     - 151.8 mW with the four slices
   * - spare cells (``scripts/spare_check``)
     - none
     - 114 in 6 clusters
     - none
     - 760 in 40 clusters
   * - hold cells (``scripts/hold_census``)
     - 601 (8.8%)
     - 675 (9.6%)
     - 3,094 (5.7%)
     - 1,595 (3.0%)
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean

The engine as placed has 4 x 7,020 + 53,380 = 81,460 standard cells, 74,066 synthesized and 67,226
logic cells (``all_levels_cells``). IR drop summed over both levels: 1.86% on VDD and 1.96% on VSS
(limit 3%). Mutants 27 of 30 (bar 26), 20 of 20 in control logic; bench 12 of 12 runs on the RTL and
every gate-level run; coverage 99.7% lines and 99.2% branches.

Flat timing of both levels (``make flat-timing``, 18:53 to 18:55)::

    FLAT slow setup WNS 3.6 ps TNS 0.0 ps, hold WNS 22.9 ps TNS 0.0 ps
    FLAT fast setup WNS 290.2 ps TNS 0.0 ps, hold WNS 7.6 ps TNS 0.0 ps

Flat timing's worst setup path is the sign-off run's: ``off_tready`` to
``packer/off_port/skid_data[125]``. Its input budget counts from the mean arrival of all registers that
``clk`` reaches, the slices' included, which lies 9.2 ps after the top's own registers' mean at the slow
corner (315.9 against 306.7 ps), so the path has 11.9 ps less than in the top's sign-off run.

Worst paths from sign-off's reports (``scripts/path_summary build/signoff/gather_slice
build/signoff/gather_engine``, ps):

.. table:: gather_slice, func mode, clock groups

   ========  =====  ==========  =============================================  =========================================================  ==========  ==========================================================  ==========  =========  =========
   Check     Group  Slack (ps)  Startpoint                                     Endpoint                                                   Depth       Largest stage                                               Stage (ps)  Skew (ps)  CRPR (ps)
   ========  =====  ==========  =============================================  =========================================================  ==========  ==========================================================  ==========  =========  =========
   setup SS  clk    +20.8       ``request_queue/read_pointer[10]$_SDFF_PP0_``  ``request_queue/empty$_SDFF_PP1_``                         13 + 2 buf  ``request_queue/_5556_/Y (NAND5xp2_ASAP7_75t_R)``           162.5       -38.7      0.0
   setup SS  clk    +49.0       ``request_queue/read_pointer[10]$_SDFF_PP0_``  ``request_queue/read_gate/gate``                           10 + 2 buf  ``request_queue/_5556_/Y (NAND5xp2_ASAP7_75t_R)``           162.5       -93.2      +19.8
   setup SS  clk    +70.2       ``request_queue/read_pointer[10]$_SDFF_PP0_``  ``value_lane/validity_cache/cached_address[0]$_DFFE_PP_``  12 + 2 buf  ``request_queue/_5556_/Y (NAND5xp2_ASAP7_75t_R)``           162.5       -44.5      0.0
   hold SS   clk    +27.0       ``value_lane/read_tag[5]$_DFF_P_``             ``value_lane/response_tag[5]$_DFF_P_``                     1           ``value_lane/read_tag[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)``  57.8        +33.5      0.0
   hold FF   clk    +7.6        ``fill_writer/validity_data[10]$_DFF_P_``      ``validity_bank/memory``                                   1 + 1 buf   ``hold2014/Y (HB4xp67_ASAP7_75t_R)``                        39.9        +36.1      -9.9
   ========  =====  ==========  =============================================  =========================================================  ==========  ==========================================================  ==========  =========  =========

.. table:: gather_engine, func mode, clock groups

   ========  =====  ==========  ====================================================  ==============================================  =========  ============================================================================  ==========  =========  =========
   Check     Group  Slack (ps)  Startpoint                                            Endpoint                                        Depth      Largest stage                                                                 Stage (ps)  Skew (ps)  CRPR (ps)
   ========  =====  ==========  ====================================================  ==============================================  =========  ============================================================================  ==========  =========  =========
   setup SS  clk    +15.5       ``off_tready``                                        ``packer/off_port/skid_data[125]$_DFFE_PP_``    3 + 6 buf  ``hold8996/Y (HB4xp67_ASAP7_75t_R)``                                          123.1       -51.7      0.0
   setup SS  clk    +15.7       ``off_tready``                                        ``packer/off_port/skid_data[129]$_DFFE_PP_``    3 + 6 buf  ``hold8996/Y (HB4xp67_ASAP7_75t_R)``                                          123.1       -51.6      0.0
   setup SS  clk    +16.4       ``off_tready``                                        ``packer/off_port/skid_data[130]$_DFFE_PP_``    3 + 6 buf  ``hold8996/Y (HB4xp67_ASAP7_75t_R)``                                          123.1       -51.6      0.0
   hold SS   clk    +22.0       ``fill_data[49]``                                     ``fill/beat_data[49]$_DFF_P_``                  0 + 2 buf  ``place7938/Y (BUFx3_ASAP7_75t_L)``                                           33.1        +56.4      0.0
   hold FF   clk    +7.8        ``sequencer/input_fifo/beats/entries[43]$_DFFE_PP_``  ``reorder/combiner/slot_data[1744]$_DFFE_PP_``  0 + 1 buf  ``sequencer/input_fifo/beats/entries[43]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)``  26.1        +55.2      -16.4
   ========  =====  ==========  ====================================================  ==============================================  =========  ============================================================================  ==========  =========  =========

.. table:: gather_engine, func mode, other path groups (worst path of each)

   ========  ==========  ==========  ==========  ==============================================  =========  ==================================  ==========  =========  =========
   Check     Group       Slack (ps)  Startpoint  Endpoint                                        Depth      Largest stage                       Stage (ps)  Skew (ps)  CRPR (ps)
   ========  ==========  ==========  ==========  ==============================================  =========  ==================================  ==========  =========  =========
   setup SS  path delay  +1023.1     ``rst_n``   ``core_reset_synchronizer/stage[1]$_DFF_PN1_``  0 + 1 buf  ``input527/Y (BUFx2_ASAP7_75t_R)``  65.6
   ========  ==========  ==========  ==========  ==============================================  =========  ==================================  ==========  =========  =========

The top's three worst setup paths start at the ``off_tready`` port and end at the offset stream's skid
registers; the largest stage on each is a hold buffer on the port's trunk (``hold8996``, HB4xp67,
123.1 ps) behind the port's input buffer, which is now a BUFx2. The tree stage's hold repair put it there
for the port's late registers, while the skid registers that capture these paths are clocked 51.7 ps
before the launch's reference. The slice's worst setup path is the request queue's empty flag, fed
from its one-hot read pointer through a NAND5.

Spare cells
-----------

``make spares-gather_slice`` and ``make spares-gather_engine`` in ``make signoff``::

    SPARES PASS gather_slice: 6 clusters, 114 cells (84 gates, 12 flip-flops, 18 tie cells)
    SPARES PASS gather_engine: 40 clusters, 760 cells (560 gates, 80 flip-flops, 120 tie cells)

The engine holds 4 x 114 + 760 = 1,216 spare cells (1.6% of each slice's placed cells, 1.4% of the
top's). ``make spares-broken`` reported each of its six planted faults. The lists are in
``runs/gather_slice_spares.txt`` and ``runs/gather_engine_spares.txt`` (``make spare-excerpts``), and
``make handoff`` wrote them whole. The scan shift simulations chain the spare flip-flops like any other:
the slice's two chains hold 1,072 and 1,073 flops (2,145 with its 12 spare flip-flops), and the top's
nine chains through the slices 17,961 (211 in the ``ctl_clk`` chain and 2,218 to 2,220 in each of the
others, the top's 80 spare flip-flops and each slice's 12 among them), 18,217 shift cycles, PASS.

Where the hold delay sits
-------------------------

``scripts/hold_census`` on both final databases after the build (equal to the development build's
counts):

.. list-table::
   :header-rows: 1

   * - Class
     - ``gather_slice``
     - ``gather_engine``
   * - port inputs (functional, ``scan_en``, ``scan_in``)
     - 235
     - 283
   * - scan stitching
     - 38
     - 685
   * - register to register
     - 262
     - 580
   * - macro inputs (SRAM or slice pin)
     - 140
     - 47
   * - all, share of placed cells
     - 675, 9.6%
     - 1,595, 3.0%

No port buffer is a hold cell at either level (top: 319 BUFx2 and one BUFx8 on the inputs, 343 BUFx2
and two BUFx3 on the outputs; release 1.0 had 312 HB3xp67 input and 158 HB1xp67 output buffers). Port
inputs need a hold cell at the register because the input budget's minimum delay is 0 after the mean.
The top's scan hops take cells where their hold slack is under the 8 ps margin, mostly with little
skew; at release 1.0's 15 ps margin three times as many did. The slice's count rose from 601, since
its hold-cell port buffers gave that delay in release 1.0.

Clock skew between the levels
-----------------------------

Flat timing gives the slices' register means at the slow corner 4.3 ps (slice 1) to 17.1 ps (slice 2)
after the top's own registers' mean, and slice 3, under the notch, 43.3 ps after it (350.0 against
306.7 ps; 26.2 to 39.0 ps after the other three slices). Slice 3's branch starts at the clock port's
buffer on the west edge and crosses the die to its pin, with no earlier tap. The tree stage reports the
branches (``FLW-0941``) and does nothing more about them; flat timing judges them and passes. The skew
across both levels is 89.8 ps at the slow corner (74.5 ps at the fast one).

What failed or went unchecked
-----------------------------

* Nothing in the clean build failed. Each project check's failing case failed as it should (the reset
  check on an unreset valid, the request latency check on a slice-3 repeater at 8 cycles, the queue
  fill check on an extra credit, the scan shift simulation on a flop outside its chains, the spare
  check on six planted faults).
* The top's setup margin at SS is +15.5 ps in sign-off and +3.6 ps in flat timing, short of the
  +20 ps aimed at in both; the cause is above. Both pass.
* Flat timing printed 896 warnings of an object or net named ``NULL``: one for each open output of a
  spare gate (4 x 84 + 560), which its load test reads as a net without loads. Its rule that any
  warning while reading parasitics fails the run is not touched by these.
* Three mutants of the top survive (2 and 28 in the third and fourth queue arrival, 3 a redundant
  reset), as in release 1.0. The score meets its bar.
* Not run: flat timing in shift mode and at the typical corner, crosstalk, dynamic IR drop, and an IR
  analysis of both levels in one grid (as in release 1.0).
