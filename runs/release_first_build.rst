First release build: clean-checkout build and sign-off of a copied top
=====================================================================

This is the record of the first release build, started at 15:15 UTC on the release day. Its top was
placed against the slice views of the first slice ECO round and judged against the final ones, so
release 1.0 rests on the second build instead (``release_1_0``), in which ``make signoff`` rebuilt
the top against the final views. This record is kept for its figures and its burn-down.

The release build ran ``make signoff`` at 8 threads (``NUM_CORES=8``) in a fresh clone of the
repository with an empty build folder, starting at 15:15 UTC on commit ``4f973d1``. The checkout was
moved forward during the run, each time before the stage that reads the changed files and with no
finished stage depending on them, as the table gives. The layouts that were signed off come from this
build. Every result below names its run.

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Step
     - Checkout
   * - 15:15 to 16:15
     - slice synthesis to GDS (detailed routing 4,685 violations at its first iteration to 0)
     - ``4f973d1``
   * - 16:16 to 17:13
     - slice ECO (bank clock buffers, hold), views
     - ``2db84ce`` from 16:20 (top RTL only: credit reserve)
   * - 17:14 to 18:44
     - top synthesis to GDS against the slice views of that ECO (detailed routing 51 minutes,
       24,708 violations at its first iteration to 0); beside it the slice's sign-off run, its scan
       simulation and Vt report, the reset and request latency checks
     - ``2db84ce`` to ``5deea20``
   * - 17:34 to 18:48
     - slice ECO again, after its sign-off run read 69.5 ps of clock slew at TT on one register
       (limit 60): the register left on a trunk net of the clock tree goes behind its own buffer
     - ``756ab1d``
   * - 19:04 to 20:03
     - ``make signoff`` restarted; the slice's views were written again from the new ECO database,
       which made the top's flow start over from placement. That rebuild was stopped at detailed
       routing, because it could not finish within the session and it ran the top's ECO out of
       memory (killed at 20:03)
     - ``5deea20``, ``9f96baf``
   * - 19:13 to 19:16
     - top ECO on a copy of the routed top of 18:44, with the final slice views and GDS: one driver
       swapped for its LVT twin; sign-off then found its two nets open
     - ``bfd6f94``
   * - 19:57 to 20:11
     - slice sign-off with ``--record``, then ``--release``
     - ``2967044``
   * - 20:04 to 20:31
     - top ECO again, with nets left without wires routed again
     - ``2967044``
   * - 20:32 to 20:53, then 20:54 on
     - top sign-off with ``--record``, then ``--release``; flat timing, hand-off views, Vt excerpts
     - ``2967044``
   * - 19:27 on
     - scan shift simulation of the top through the slices (Icarus), on the netlist of the first top
       ECO round, which made the same single cell change as the last and differs from it only in
       routing
     - ``bfd6f94``

The top that was signed off was therefore placed and routed against the slice views of the first
slice ECO, and then judged against the final ones. A second ``make signoff`` at this commit redoes
the top from placement against the final views and gives a new top layout, which has not been
signed off. The slice's layout is the one that ``make signoff`` builds at this commit.

Verdicts
--------

::

    SIGNOFF PASS gather_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (--record)
    SIGNOFF PASS gather_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release)
    SIGNOFF PASS gather_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record         (--record)
    SIGNOFF PASS gather_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults                 (--release)

The top's ``--release`` run ran from 20:54 to 21:08. The scan shift simulation of the top through the
slices passed at 21:08: 9 chains, 17,833 scan flops (211 in the ``ctl_clk`` chain, 2,202 to 2,204 in
each of the others), 18,089 shift cycles. ``make handoff`` then built the slice's views (64 MB) and
stopped on the engine's: sign-off's report lists only files inside the project, so the copied top
could not be proved to be the judged one, and the target refused it as it should.
The top's layout is a copy of its work folder kept beside the checkout (``top_a``), because the
restarted ``make signoff`` was overwriting the original, and sign-off judged it with ``-D results``
and ``-D base``.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gather_slice``
     - ``gather_engine``
   * - setup, func, SS / TT / FF (ps)
     - +32.2 / +338.9 / +386.6
     - +37.0 / +212.6 / +289.3
   * - setup, shift, SS (ns)
     - +6.686
     - +0.987
   * - hold, SS / TT / FF (ps)
     - +22.1 / +16.3 / +8.1
     - +12.8 / +10.0 / +4.5
   * - static IR drop VDD / VSS
     - 0.47% / 0.51%
     - 1.48% / 1.62%
   * - cells synthesized / logic / placed
     - 5,594 / 5,189 / 6,846
     - 51,690 / 46,470 / 53,665
   * - utilization
     - 59.7%
     - 59.3%
   * - Vt mix (final netlist)
     - 58.5% LVT, 41.5% RVT, 0 SLVT
     - 55.5% RVT, 44.4% LVT, 4 SLVT cells
   * - power at TT on the workload
     - 23.5 mW
     - 151.6 mW with the four slices
   * - router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean

Flat timing of both levels (``make flat-timing``): slow setup +23.2 ps, hold +22.7 ps; fast setup
+294.7 ps, hold +4.5 ps. Mutants 27 of 30 (bar 26), 20 of 20 in control logic; bench 12 of 12 runs
on the RTL and every gate-level run; coverage 99.7% lines and 99.2% branches. The scan shift
simulation of the slice passes on both chains (1,066 and 1,067 flops); the reset, request latency
and queue fill checks pass.

Worst paths from sign-off's reports (``scripts/path_summary``, ps):

.. table:: gather_engine, func mode, clock groups

   ========  =====  ==========  ======================================  ============================================  ==========  ==============================================================  ==========  =========  =========
   Check     Group  Slack (ps)  Startpoint                              Endpoint                                      Depth       Largest stage                                                   Stage (ps)  Skew (ps)  CRPR (ps)
   ========  =====  ==========  ======================================  ============================================  ==========  ==============================================================  ==========  =========  =========
   setup SS  clk    +37.0       ``off_tready``                          ``packer/off_port/out_data[16]$_DFFE_PP_``    3 + 4 buf   ``packer/off_port/_1676_/Y (AOI211x1_ASAP7_75t_L)``             127.8       -48.9      0.0
   setup SS  clk    +44.3       ``builder/slot_3[5]$_SDFF_PP0_``        ``builder/queue_write_data[112]$_DFF_P_``     12 + 3 buf  ``builder/slot_3[5]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)``        166.6       -61.8      +29.0
   setup SS  clk    +49.0       ``off_tready``                          ``packer/off_port/skid_data[115]$_DFFE_PP_``  3 + 4 buf   ``packer/off_port/_1789_/Y (AOI21xp5_ASAP7_75t_R)``             132.4       -38.5      0.0
   hold SS   clk    +12.8       ``scan_in[7]``                          ``packer/row_fifo/entries[293]$_DFFE_PP_``    0 + 1 buf   ``wire5610/Y (BUFx6f_ASAP7_75t_R)``                             39.1        +50.4      0.0
   hold FF   clk    +4.5        ``sequencer/queue_address[5]$_DFF_P_``  ``level_queue[1].ranges/memory``              3           ``sequencer/queue_address[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)``  36.8        +48.0      -16.9
   ========  =====  ==========  ======================================  ============================================  ==========  ==============================================================  ==========  =========  =========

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


The top's two worst setup paths start at the ``off_tready`` port and end at the offset skid buffer.
Its worst fast-corner hold path runs from a sequencer register into level queue 1's address pin.
The slice's worst setup path is the request queue's empty flag, fed from its one-hot read pointer
through a NAND5.

What failed or went unchecked
-----------------------------

* The first slice sign-off run failed on clock slew at TT (69.5 ps on one register, limit 60) and on
  the record of the earlier layout. The slice ECO was extended and run again.
* The first top ECO left two nets without wires (one swapped driver), which sign-off found open
  (routing, LVS, parasitics). The ECO was fixed and run again.
* The restarted top flow against the final slice views was stopped, as described above, so the top
  as signed off is not yet the one that ``make signoff`` at this commit gives.
* Three mutants of the top survive (2 and 28 in the third and fourth queue arrival, 3 a redundant
  reset). The score meets its bar.

