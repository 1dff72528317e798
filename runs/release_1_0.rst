Release 1.0: clean-checkout build and sign-off
==============================================

Release 1.0 rests on the second release build. ``make signoff`` ran at 8 threads (``NUM_CORES=8``)
in the release checkout, a clone of the repository whose build folder held the first release build's
results (``release_first_build``). The Makefile gives every tracked file its recorded date back, so the
slice's stages, whose inputs had not changed, were not redone; the top was rebuilt from its floorplan
against the final slice views. The checkout was moved forward during the build, each time before the
stage that reads the changed files, as the table gives. The layouts that were signed off come from
this build, and every result below names its run.

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Step
     - Checkout
   * - 21:32
     - ``make signoff`` started; slice views written again from the slice's ECO database (equal byte
       for byte to the ones before, but newly dated)
     - ``e4ffe58``
   * - 21:34 to 23:03
     - top floorplan to GDS against the final slice views (detailed routing 54.6 minutes, 25,347
       violations at its first iteration, 1 left at the end: M1 spacing between the pin wires of two
       abutting cells in the list builder); beside it the slice's sign-off run (SIGNOFF PASS, 29
       passed), its scan shift simulation and Vt report, the reset, request latency and queue fill
       checks, all passing
     - ``e4ffe58``
   * - 23:04 to 23:27
     - top ECO (hold round); its detailed route could not clear the M1 marker either, and the run was
       stopped. The ECO gained a first step that moves the cells at each marker of the flow's routing
       report apart and routes their nets again
     - ``3828957``
   * - 23:28
     - ``make signoff`` restarted; it stopped at once because two of the makes that it starts side by
       side replaced the same temporary file of the file-date record. The record is now written
       through a file of each run's own, and the slice views replace the old ones only where their
       content changed, so that the top is not redone for a new date
     - ``bc34221``, ``01d4208``
   * - 23:32 to 00:21
     - ``make signoff`` again: slice steps all pass again (slice sign-off 23:32 to 23:43); top ECO
       23:33 to 00:02 (marker step and hold round, 0 routing violations); top sign-off run FAIL on ``clocks`` (port skew 59.4 ps at SS, 61.2 ps at
       TT, 64.0 ps at FF, against 55.55 ps: the offset stream's output registers and the first
       register of scan chain 6 hang on leaves far from their branch buffer) and on ``record``
       (figures changed from the first build), 28 passed
     - ``01d4208``
   * - 00:40 to 01:37
     - top ECO again (``make eco-gather_engine``) with a step for port registers: 61 registers that the
       tree clocked more than 45 ps after the mean moved to the nearest leaf at the mean (worst port
       register from 66.5 to 44.9 ps in the ECO's own count), then the marker step and the hold round
       (hold from -66.3 ps to +7.2 ps at the fast corner, 0 routing violations)
     - ``5f8084e``
   * - 01:24 to 01:33
     - slice sign-off with ``--release``
     - ``5f8084e``
   * - 01:37 to 01:57, then 01:58 to 02:16
     - top sign-off with ``--record``, then ``--release``; beside them the scan shift simulation of the
       top through the slices and the top's Vt report; then flat timing (02:24 to 02:26), the hand-off
       views (from 02:22) and the Vt excerpts
     - ``5f8084e``

The slice's stages were not redone in this build: its ECO database is the one that the first release
build made at 18:48, with the same files, and its sign-off was run again on it. After the sign-off
failure at 00:21 the top's remaining steps were run one by one, as ``make signoff`` runs them (ECO,
sign-off, scan shift simulation, Vt report, flat timing), rather than by a fourth ``make signoff``,
which would also have run the slice's steps again.

Verdicts
--------

::

    SIGNOFF PASS gather_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (make signoff, 23:43)
    SIGNOFF PASS gather_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release, 01:33)
    SIGNOFF PASS gather_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record         (--record, 01:57)
    SIGNOFF PASS gather_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults                 (--release, 02:16)

The slice's ``--record`` run (28 passed) is the first release build's, on the same database; its
recorded figures are unchanged, which the ``--release`` run's record check confirms.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gather_slice``
     - ``gather_engine``
   * - setup, func, SS / TT / FF (ps)
     - +32.2 / +338.9 / +386.6
     - +9.2 / +198.6 / +289.2
   * - setup, shift, SS / TT / FF (ns)
     - +6.686
     - +0.994 / +1.027 / +1.045
   * - hold, SS / TT / FF (ps)
     - +22.1 / +16.3 / +8.1
     - +31.0 / +21.3 / +7.2
   * - port registers' clock from the mean, SS / TT / FF (ps, limit 55.55)
     - 
     - 41.4 / 41.6 / 43.3
   * - clock slew at TT (ps, limit 60)
     - 
     - 35.4
   * - static IR drop VDD / VSS
     - 0.47% / 0.51%
     - 1.48% / 1.62%
   * - cells synthesized / logic / placed
     - 5,594 / 5,189 / 6,846
     - 51,690 / 46,470 / 54,315
   * - utilization
     - 59.7%
     - 59.4%
   * - Vt mix (final netlist)
     - 58.5% LVT, 41.5% RVT, 0 SLVT
     - 56.1% RVT, 43.9% LVT, 5 SLVT cells
   * - power at TT on the workload
     - 23.5 mW
     - 151.7 mW with the four slices
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

Flat timing of both levels (``make flat-timing``, 02:24 to 02:26): slow setup +4.7 ps, hold +24.8 ps; fast
setup +287.9 ps, hold +7.2 ps. Mutants 27 of 30 (bar 26), 20 of 20 in control logic; bench 12 of 12
runs on the RTL and every gate-level run; coverage 99.7% lines and 99.2% branches. The scan shift
simulation of the slice passes on both chains (1,066 and 1,067 flops); the reset, request latency
and queue fill checks pass. The scan shift simulation of the top
through the slices on this build's final netlist (01:37 to 03:28) passes: 9 chains, 17,833 scan
flops (211 in the ``ctl_clk`` chain, 2,202 to 2,204 in each of the others), 18,089 shift cycles.

Worst paths from sign-off's reports (``scripts/path_summary``, ps):

.. table:: gather_engine, func mode, clock groups

   ========  =====  ==========  ===============================  ===========================================  =========  =======================================================  ==========  =========  =========
   Check     Group  Slack (ps)  Startpoint                       Endpoint                                     Depth      Largest stage                                            Stage (ps)  Skew (ps)  CRPR (ps)
   ========  =====  ==========  ===============================  ===========================================  =========  =======================================================  ==========  =========  =========
   setup SS  clk    +9.2        ``off_tready``                   ``packer/off_port/skid_data[54]$_DFFE_PP_``  3 + 4 buf  ``hold8364/Y (HB4xp67_ASAP7_75t_R)``                     128.9       -59.3      0.0
   setup SS  clk    +11.5       ``off_tready``                   ``packer/off_port/skid_data[53]$_DFFE_PP_``  3 + 4 buf  ``hold8364/Y (HB4xp67_ASAP7_75t_R)``                     128.9       -59.3      0.0
   setup SS  clk    +11.8       ``off_tready``                   ``packer/off_port/out_data[55]$_DFFE_PP_``   3 + 4 buf  ``hold8364/Y (HB4xp67_ASAP7_75t_R)``                     128.9       -59.0      0.0
   hold SS   clk    +31.0       ``fill_data[24]``                ``fill/beat_data[24]$_DFF_P_``               0 + 1 buf  ``wire5619/Y (BUFx6f_ASAP7_75t_R)``                      48.1        +56.6      0.0
   hold FF   clk    +7.2        ``fill/beat_data[111]$_DFF_P_``  ``fill/beat_data[107]$_DFF_P_``              0          ``fill/beat_data[111]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)``  39.5        +47.3      -23.6
   ========  =====  ==========  ===============================  ===========================================  =========  =======================================================  ==========  =========  =========

.. table:: gather_slice, func mode, clock groups

   ========  =====  ==========  =============================================  =========================================================  ==========  ===============================================================  ==========  =========  =========
   Check     Group  Slack (ps)  Startpoint                                     Endpoint                                                   Depth       Largest stage                                                    Stage (ps)  Skew (ps)  CRPR (ps)
   ========  =====  ==========  =============================================  =========================================================  ==========  ===============================================================  ==========  =========  =========
   setup SS  clk    +32.2       ``request_queue/read_pointer[27]$_SDFF_PP0_``  ``request_queue/empty$_SDFF_PP1_``                         14 + 2 buf  ``request_queue/_5416_/Y (NAND5xp2_ASAP7_75t_R)``                129.7       -48.9      0.0
   setup SS  clk    +55.0       ``request_queue/read_pointer[27]$_SDFF_PP0_``  ``request_queue/read_gate/gate``                           9 + 3 buf   ``request_queue/_5416_/Y (NAND5xp2_ASAP7_75t_R)``                129.7       -91.6      +20.2
   setup SS  clk    +75.1       ``request_queue/read_pointer[27]$_SDFF_PP0_``  ``value_lane/validity_cache/cached_address[1]$_DFFE_PP_``  11 + 3 buf  ``request_queue/_5416_/Y (NAND5xp2_ASAP7_75t_R)``                129.7       -48.2      0.0
   hold SS   clk    +22.1       ``value_lane/read_lane[0]$_DFF_P_``            ``value_lane/response_lane[0]$_DFF_P_``                    1           ``value_lane/read_lane[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)``      57.8        +38.1      0.0
   hold FF   clk    +8.1        ``fill_writer/beat_address[0]$_DFF_P_``        ``validity_bank/memory``                                   2           ``fill_writer/beat_address[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)``  44.3        +29.5      -7.3
   ========  =====  ==========  =============================================  =========================================================  ==========  ===============================================================  ==========  =========  =========

The top's three worst setup paths start at the ``off_tready`` port and end at the offset stream's skid
and output registers; the largest stage on each is a hold buffer (HB4xp67, 128.9 ps) that the flow's
hold repair put behind the port's input buffer. The top's worst hold paths are the fill port into the
fill router's beat registers (SS) and a shift within those registers (FF). The slice's worst setup
path is the request queue's empty flag, fed from its one-hot read pointer through a NAND5.

What failed or went unchecked
-----------------------------

* The flow's detailed route of the top left one M1 spacing marker that its own repair passes and
  the ECO's first route could not clear. The ECO's marker step cleared it.
* Two starts of ``make signoff`` stopped on the build's own scripts: the first when the ECO could not
  route the marker, the second on the file-date record that several makes wrote at once.
* The top's first sign-off run in this build failed on port skew (59.4 ps at SS against 55.55) and
  on the record of the first build's figures. The ECO's port-register step moved 61 registers to
  leaves at the mean, and the whole sign-off then passed.
* The top's setup slack at SS is +9.2 ps in sign-off and +4.7 ps in flat timing, against +37.0 and
  +23.2 ps in the first release build. Both pass, with little margin.
* Three mutants of the top survive (2 and 28 in the third and fourth queue arrival, 3 a redundant
  reset). The score meets its bar.
