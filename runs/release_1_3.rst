Release 1.3: revision 2 from its RTL, two faults mended, clock gates at the top
===============================================================================

Release 1.3 builds revision 2 of the engine from its RTL in a new layout of both levels. The RTL mends
two faults that releases 1.1 and 1.2 share, the top gains clock gates, and the shift constraints of
both levels time ``scan_en``. The top was laid out twice:

- The first top layout (commit ``f4969a3``; ``1264962`` and ``066e138`` add ``runs/signoff.csv`` and
  ``signoff/pending`` rows only) gave SIGNOFF OPEN: clock slew at the beat FIFO's leaves, the
  comparison of the RTL with the netlist and the mutant score stood on the pending list. Its records
  are under `First top layout`_.
- The second top layout (commit ``9e2a6e6``) stores the combiner's rows in per-lane generate blocks
  and moves the clock tree's far leaf buffers onto their registers. Its records are under `Second top
  layout`_.

Every flow ran at 8 threads on this machine, and each clean build began with an empty build folder.
The slice's inputs are the same in both layouts, and its layout repeated byte for byte.

Second top layout
-----------------

Two changes, both found in the first layout's sign-off run (design review, rows Z7 and Z8):

- ``rtl/reorder_combiner.sv``: each lane of each slot keeps its 32 data bits and its valid bit in a
  generate block of its own, on the lane's gated clock, and ``slot_data`` and ``slot_vbit`` only carry
  the stored values. Sign-off's reading of the RTL had taken the two arrays, written by 64 processes
  on 64 clocks, for one memory that it could not map. The synthesized netlist is byte for byte the
  same as from the first form of this change (commit ``350a9d0``, whose packed arrays Icarus could
  not index by a loop variable).
- ``flow/gather_engine/clock.tcl``: the H-tree that the tree builder puts behind each of the beat
  FIFO's gates (141 flip-flops over 110 um) had left its last buffers up to 63 um from the
  flip-flops that they drive, and the router ran those wires on M2 and M3. The clock stage now moves
  every tree buffer that drives only register clock pins onto their centroid when it lies more than
  10 um away (107 buffers in this build), ahead of the detailed placement that legalizes them.

Builds of the second layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Step
   * - 18:42 to 19:05
     - development build, in the working checkout: the top's flow of ``350a9d0`` to global route, to
       judge the two changes (the slice from the first layout's build). The tree stage moved 107 leaf
       buffers and added 2,313 hold buffers (first layout: 4,665), global route 0 overflow, and the
       worst clock-pin slew at TT with global-route parasitics 29.9 ps (the same estimate gives 129.8
       ps on the first layout's routed database, whose extracted figure is 98.5 ps)
   * - 18:28 to 19:45
     - clean build: a fresh clone of ``72811b4`` with an empty build folder, ``make slice-views
       NUM_CORES=8``: the slice's flow, ECO and views, byte for byte the first layout's (views and
       final netlist compared)
   * - 19:48 to 22:48
     - the same clone pulled to ``9e2a6e6`` (top RTL and clock stage only), ``make eco-gather_engine
       NUM_CORES=8``: synthesis, placement, tree and global route gave the development build's
       databases byte for byte (``4_1_cts`` and ``5_1_grt`` hashes equal); detailed route 132 minutes
       (23,247 violations in the first iteration, 0 in the eighth); the ECO found nothing to repair
       (no slew over the limit, port registers within 45 ps of the mean, hold not worse than at its
       start) and wrote the routed database unchanged
   * - 23:12 to 23:32
     - ``signoff run signoff/gather_engine.toml --record`` on the clone's top: 27 passed; failed
       ``clocks`` (only because the slew row on the pending list no longer failed) and ``levels`` (no
       sign-off run of the slice had yet judged its GDS in this clone); the power figure (49.3 mW)
       left out the slices, whose power comes from their own sign-off run
   * - 23:32 to 23:43
     - ``make signoff-run-gather_slice`` in the clone, then ``signoff run --only power,levels --record``
       on the top: the slice SIGNOFF PASS (29 passed, its record check among them), then the top's power at 143.4 mW with each slice at the 23.52 mW of its own run, and ``levels`` passing
   * - 23:44 to 00:14, exit 0
     - the records and the emptied pending list committed as ``b7406ee``, the clone pulled to it,
       and ``make signoff NUM_CORES=8 SIGNOFF_SIDE_JOBS=7 SIGNOFF_JOBS=12`` run in it: every flow stage already up to date, every sign-off
       step run: both levels SIGNOFF PASS, below

Verdicts of the second layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS gather_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (make signoff, clean build)
    SIGNOFF PASS gather_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults          (make signoff, clean build)

Both levels are signed off in the clean build's ``make signoff``, with the same limits, each with its
``record`` check against ``runs/signoff.csv`` (slice 20 of 20 figures, top 21 of 21). Every step of
the target passed and it exited 0: beside the slice's sign-off run, the slice's scan shift simulation,
Vt report, four-state reset check, request latency, queue fill, spare check and their failing cases;
beside the top's, its scan shift simulation through the slices (9 chains, 17,966 scan flops, 18,222
shift cycles, and the bypassed-block case failing as required), Vt report (48,421 standard cells, 3
SLVT, no banned cell) and spare check (40 clusters, 760 cells); then flat timing across both levels.

Figures of the second layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the ``--record`` run on the clean build's top; power from the ``--only power,levels`` run
after the slice's sign-off run (``make signoff`` repeated both). WNS is the worse of register and output setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Second layout
   * - Setup WNS SS / TT / FF (ps)
     - +14.9 / +185.4 / +254.9
     - +22.1 / +215.7 / +303.5
   * - Hold SS / TT / FF (ps)
     - +20.8 / +11.5 / +2.8
     - +15.1 / +8.6 / +2.5
   * - Shift setup SS / TT / FF (ns)
     - +2.465 / +3.679 / +4.355
     - +2.464 / +3.659 / +4.327 (``scan_en`` to ``u_slice_3/scan_en``)
   * - Port registers' clock, ``clk`` at SS
     - 22.6 ps
     - 28.0 ps (limit 55.55 ps)
   * - Clock slew at TT
     - 98.5 ps on 129 pins (fails)
     - 27.7 ps at ``builder/queue_write_data[118]``, no pin over 60 ps
   * - Comparison with the RTL
     - did not run (memory inferred)
     - 346 of 346 outputs, 9,798 of 9,914 registers proved, the other 116 over 20,000 random cycles
       in 64 runs with no difference; clocks, resets and 1,518 macro inputs proved
   * - Mutants
     - 25 of 30, 19 of 20 (no survivor tried)
     - 26 of 30 (86.7%, bar 85%), 20 of 20
   * - Synthesized cells
     - 41,237
     - 41,251 (37,194 logic)
   * - Cell area
     - 6,986.4 um\ :sup:`2`
     - 7,011.2 um\ :sup:`2`
   * - Wire length
     - 373,483 um
     - 367,461 um
   * - IR drop VDD / VSS
     - 1.47% / 1.61%
     - 1.47% / 1.61%
   * - Power at TT on the workload
     - 143.6 mW
     - 143.4 mW (release 1.2: 151.8 mW)
   * - Hold buffers added by the tree stage / global route
     - 4,665 / 261
     - 2,313 / 465

The worst setup paths are still those from ``off_tready`` to the offset port's skid registers
(``packer/off_port/skid_data[114]``), now +22.1 ps at SS, which meets the +20 ps aimed at. The worst
fast-corner hold is a scan hop (``requests/val_req_vindex[199]`` to ``responses/off_data[1]``, SI
pin), +2.5 ps. Survivors of the mutant check: 2, 28 and 3 are release 1.1's (two third and fourth
arrivals of a slice's request queue in one cycle, which the expander never sends; a reset that
another register's reset makes redundant). Survivor 8 inverts the clock into one combiner lane's
gate, so that lane stores half a cycle early, in the cycle of its response; a row is read only once
it is complete, and a slot is never picked in the cycle of a response to it, so no output changes.
That is a reading of the RTL, not a proof; the bench, which compares the outputs cycle by cycle,
cannot tell the two apart.

Flat timing across both levels (``make flat-timing`` in the same ``make signoff``) passes: slow setup
+14.1 ps and hold +15.1 ps, fast setup +306.4 ps and hold +2.5 ps (first layout: +4.4 / +20.8 and
+258.5 / +2.8). The top's registers' mean clock arrival is 311.3 ps at the slow corner, and the
slices' means lie 6.0, 0.2, 17.5 and 32.0 ps after it (first layout: 3.5, 6.8, 12.4 and 41.3 ps).
The transfers between the clocks keep at least 66.7 ps of hold at the slow corner and 28.2 ps at the
fast one.

First top layout
----------------

Builds of the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Step
   * - 12:45 to 13:58
     - development build, in the working checkout: ``make eco-gather_slice`` (slice flow, its ECO; the
       inputs of the slice equal release 1.2's)
   * - 13:59 to 14:15
     - ``signoff run signoff/gather_slice.toml --record`` on that slice: SIGNOFF PASS, 28 passed
   * - 13:59:53
     - clean build: ``make signoff NUM_CORES=8`` in a fresh clone of ``f4969a3`` with an empty build
       folder; the clone was moved to ``1264962`` at 14:15:08, before any sign-off run, and ran at a
       lower priority than the development build
   * - 14:00 to 15:09
     - clean build: slice flow, ECO and views, byte for byte the development build's (final netlist,
       DEF and synthesized netlist)
   * - 15:09 to 15:21
     - clean build, beside the top's flow: the slice's sign-off run (SIGNOFF PASS, 29 passed, with its
       ``record`` check), scan shift, Vt report, four-state reset check, request latency, queue fill,
       spare check and its failing case; all passed, and each bad case failed as required
   * - 14:01 to 16:05
     - development build: ``make eco-gather_engine`` (top flow), synthesis, placement and clock tree
       equal to the clean build's database; detailed route 14:38 to 16:05 (24,758 violations in the
       first iteration, 0 in the sixth)
   * - 15:46 to 16:32
     - clean build held while the development build routed (two detailed routes need more than the
       machine's 47 GB), then stopped at 16:32 in its own top detailed route, because it could not end
       before the release had to land
   * - 16:05 to 17:01
     - development build: fill, final report, the top's ECO (its hold round rerouted 370 nets; a pin
       without access point, DRT-1231, then took the wires of 14,394 nets off, and the route ran again
       from 21,933 violations to 0), report and GDS
   * - 17:01 to 17:20
     - ``signoff run signoff/gather_engine.toml --record`` on the development top, beside its scan
       shift simulation, Vt report and spare check
   * - 17:20 onwards
     - flat timing across both levels, and a plain ``signoff run`` of the top against the recorded
       figures and the pending list

Verdicts of the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS gather_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (--record, development build)
    SIGNOFF PASS gather_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults           (make signoff, clean build)
    SIGNOFF FAIL gather_engine (not signed off): 25 passed; failed: rtl, crossings, clocks; open: mutants;
        not applicable: frozen, antenna, rebuilt, faults, record                                           (--record, development build)
    SIGNOFF OPEN gather_engine (not signed off): 27 passed; open: mutants, rtl, clocks;
        not applicable: frozen, antenna, rebuilt, faults                                                    (plain run, 17:21 to 17:47)

Release 1.3 is not signed off. The ``--record`` run failed three checks and left one open. The plain
run after it, with the shift-mode crossing entry and the pending rows committed, passed 27 checks, its
``record`` check among them, and left the three rows of the pending list open:

- ``crossings``: with ``scan_en`` free, the shift mode reaches the two reset synchronizers, and the
  ``[[crossing]]`` entry of the resets named the functional mode only. The configuration now has the
  same entry for the shift mode with its reason, and the plain run passes it (6 of 6).
- ``clocks``: 129 clock pins of the output packer's beat FIFO have up to 98.5 ps of slew at TT against
  60 ps. Each of the FIFO's eight entries has its own gated net of 141 flip-flops, and the tree builder
  gave its leaves up to 16 flip-flops spread along the bank on one BUFx12f
  (``packer/beat_fifo/entry_bank[4].stored[127]``: ICGx2, three buffer levels, 16 loads on the leaf).
  No other gated net is over.
- ``rtl``: sign-off's reading of the RTL infers a memory (``$mem_v2``) from the combiner's
  ``slot_data`` and ``slot_vbit``, now written by 64 processes on their own gated clocks, and cannot
  map it, so the RTL is not compared with the netlist. Equivalence of the synthesized netlist with the
  final one (``equiv``) passes.
- ``mutants`` (on the pending list): the prover stops on the same cell, so no survivor is tried for
  equivalence, and 25 of 30 are caught against 85% (control 19 of 20). Survivors 8 (a combiner gate's
  clock inverted), 25 (level queue 0's enable stuck at 1) and 102 (``desc_finish`` on every launch)
  are new in this draw and change no output by a reading of the RTL; 2, 28 and 3 are release 1.1's.

``signoff/pending`` lists ``rtl``, ``mutants`` and the clock slew with their causes and next steps.
Everything else passes at the top: timing in both modes at every corner, port skew, slew and
capacitance, equivalence with the synthesized netlist, the bench at RTL (12 of 12) and every
gate-level run (24 of 24), coverage, DRC, LVS, routing, IR drop, power, size and the levels check.

Figures of the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Top figures from the ``--record`` run, beside release 1.2's (``runs/release_1_2.rst``). WNS is the worse
of register and output setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 top
     - Release 1.3 top
   * - Setup WNS SS / TT / FF (ps)
     - +15.4 / +216.1 / +283.3
     - +14.9 / +185.4 / +254.9
   * - Hold SS / TT / FF (ps)
     - +21.8 / +14.4 / +7.8
     - +20.8 / +11.5 / +2.8
   * - Shift setup SS / TT / FF (ns)
     - scan_en held, not timed
     - +2.465 / +3.679 / +4.355 (``scan_en`` to ``u_slice_3/scan_en``)
   * - Port registers' clock, ``clk`` at SS
     - 20.1 ps
     - 22.6 ps (limit 55.55 ps)
   * - Synthesized cells
     - 51,488
     - 41,237 (37,173 logic)
   * - Standard cells in the final netlist
     - 
     - 48,106 (RVT 55.7%, LVT 44.3%, SLVT 0)
   * - Cell area
     - 7,209.1 um\ :sup:`2`
     - 6,986.4 um\ :sup:`2`
   * - IR drop VDD / VSS
     - 1.48% / 1.63%
     - 1.47% / 1.61%
   * - Power at TT on the workload
     - 151.8 mW
     - 143.6 mW
   * - Hold buffers added by the tree stage / global route
     - 1,298 (release 1.1)
     - 4,665 / 261
   * - Clock slew at TT
     - within 60 ps
     - 98.5 ps on 129 pins (fails)

Flat timing across both levels (``make flat-timing`` on the development build's sign-off runs) passes:
slow setup +4.4 ps and hold +20.8 ps, fast setup +258.5 ps and hold +2.8 ps (release 1.2: +5.0 / +22.9
and +290.2 / +7.6). The top's registers' mean clock arrival is 314.0 ps at the slow corner, and the
slices' means lie 3.5, 6.8, 12.4 and 41.3 ps after it.

The slice's figures equal release 1.1's except ``timed_endpoints`` (9,336 to 11,538) and
``exceptions`` (2 to 1). Its worst shift setup is +6.330 ns at SS (``scan_en`` to
``spare_c02_dff_0/SE``), and shift hold equals functional hold (+27.0 ps SS, +7.6 ps FF).

The scan shift simulation through the top and the slices passes on the final netlist: 9 chains,
17,966 scan flops, 18,222 shift cycles, and its bypassed-block case fails as required. The spare check
(40 clusters, 760 cells) and the Vt report (no banned cell, no SLVT) pass. The tree stage added 4,665
hold buffers against release 1.1's 1,298, because the gated branches arrive later than the ungated
ones and the scan hops between them need delay.

CI on a clean clone of ``066e138`` with an empty HOME (``NUM_CORES=4``): exit 0 in 16 minutes (16:40 to
16:57), the mutant row open on the pending list. On ``f4969a3``, before the row, it stopped at the
mutant check (25 of 30).

Faults mended
-------------

A job that started while the previous job still ran took over ``LEVELS`` for that job's last record.
The level sequencer launches a job's end record in cycle ``t`` and goes idle, the next job starts in
``t + 1``, and the edge that ends ``t + 1`` loads ``levels`` with the new job's value. The end record
reached the stage register in ``t + 2``, where ``stage_leaf`` was computed from ``levels``, so the
leaf pass of the running job ended without ``record_leaf`` and its marker (or a pass that was not a
leaf pass got them). The range expander then lost or gained a job-end reservation and marker: a value
beat with ``val_tlast`` in the middle of a job, lost beats, or a hang with ``BUSY`` at 1. The flag is
now decided in the launch cycle (``launch_leaf``) and carried beside ``launch_level``. The other fields
that the record pipeline takes from the captured configuration (``level_count[0]``, ``offset_base``,
``valid_base``) are read at the latest in the cycle after the launch, which still holds the running
job's values, because a job's last launch is always its end record and the next job can start only
after it.

``STATUS`` read neither ``FILLING`` nor ``LOADED`` in cycles ``f`` and ``f + 1`` of a ``fill_last``
beat, because ``LOADED`` was ``chunk_loaded``, the job-start gate, which waits until the last beat has
left the pin register and rises in ``f + 3``. ``LOADED`` now reads the chunk state; job starts still
wait for ``chunk_loaded``.

Both faults were in revision 1 (release 1.1) and revision 2 (release 1.2). The bench found neither,
because no run changed ``LEVELS`` with a job waiting and no ``STATUS`` read was placed next to a
``fill_last`` beat. Three parts were added to existing runs (the bench is held to twelve runs):

.. list-table::
   :header-rows: 1

   * - Run, part
     - What it checks
   * - ``+test=chunks``, ``loading``
     - ``STATUS`` reads with their address handshake in each cycle from ``f - 2`` to ``f + 4``, after
       a lone ``fill_last`` beat, after the last four of eight beats and after a one-beat burst, 21
       fills; each read must return the chunk state of its cycle 2, and ``axil_rvalid`` must rise in
       its cycle 3
   * - ``+test=status``, ``handover``
     - all twelve ordered pairs of different ``L`` and two full rewrites for another column, each
       twice: job A (about 2,000 leaves) runs, the next configuration is written after A's first
       output beat, job B (20 rows) waits in the input FIFO; every beat of both jobs against its own
       configuration, then a job with ``L`` = 1 on long lists that fills the range FIFO
   * - ``+test=resets``, ``handover``
     - a control reset of four ``ctl_clk`` cycles in each ``ctl_clk`` phase while a job with ``L`` = 3
       runs, then ``ENABLE`` and a job of three rows

On a copy of the RTL before the mend (revision 2 as release 1.2 has it), ``signoff run --only bench``
failed three runs, and on the mended RTL all twelve passed::

    run/test=chunks | BENCH FAIL chunks: burst of 4, read handshake in cycle f: STATUS 00000000 reads
        LOADED 0 FILLING 0, but in cycle f+1 (cycle 2 of the read) the chunk is Loaded (cycle 35601)
    run/test=status | BENCH FAIL status: job 35 value beat mismatch
    run/test=resets | BENCH FAIL resets: job 165 value beat mismatch

A lost job-end reservation changes no output at once, because the range FIFO's credit keeps one entry
spare, so the bench sees the fault from its second occurrence, in the second round of a pair or in the
job that fills the range FIFO. In the control-reset case the first job and the three-row job came out
right on the old RTL, and only the following long-list job failed.

Scan enable
-----------

The shift constraints held ``scan_en`` at 1 and the functional ones at 0, so no mode timed its switch,
although the functional constraints' flow branch said that the shift constraints did. Both levels'
shift constraints now leave ``scan_en`` free with the shift port budget (30% of 10 ns). The slice's
shift mode then times 2,202 more endpoints (``timed_endpoints`` 9,336 to 11,538), and its worst shift
setup is ``scan_en`` to ``spare_c02_dff_0/SE`` at +6.330 ns (SS). The slices' ``scan_en`` pins are
timed at the top through their models, which are written with ``scan_en`` free.

Clock gates at the top
----------------------

The top had no clock gate. The RTL now gates its wide enable-loaded banks through ``clock_gate``
(specification, Clocks, resets and modes): 119 gates in front of 5,846 of the top's 10,007 flip-flops in
the RTL. The gated registers lose their hold multiplexers, so synthesis of the top fell from 51,690 to
41,237 cells (sign-off's count). The tree builder puts the gates on a tree of their own beside the registers' tree, and
the ``clk`` port now drives both roots, which the clock stage's port buffer takes over
(``flow/gather_engine/clock.tcl``).

What failed or went unchecked
-----------------------------

- The clean build's ``make signoff`` found every flow stage already built: the slice's by ``make slice-views`` in the same clone at ``72811b4`` and the top's by ``make eco-gather_engine`` at ``9e2a6e6``, both with the flow inputs of ``b7406ee``. It ran every sign-off step itself, but the flows did not run inside it; the record had to be written between the two. The flow's own GDS merge of both levels' base variants ran again in it (the ECO GDS that sign-off judges were not rewritten).
- The top's fast-corner hold margin is +2.5 ps (a scan hop), and flat timing's is the same, +2.5 ps.
- ``signoff run --release`` was not run at either level on this build. ``make handoff`` ran on this build after ``make signoff`` (00:14 to 00:18): both levels' views from the signed-off databases, each manifest's verdict PASS (the engine's folder 378 MB, the slice's 66 MB).
- The integration notes' figures are release 1.3's for clock arrival, flat timing, IR drop and power; the ``scan_en`` setup of the hand-off models and a few other passages still name release 1.1's build, and say so.
- The bench catches the lost job-end reservation only from its second occurrence, and the control
  reset case corrupts a later job, not the running one, on the old RTL.
- Mutant survivor 8 is judged equivalent by reading only (see the second layout's figures).
- The first layout's records stand as they were written; its ``crossings`` entry for the shift mode
  was added after its ``--record`` run and judged by the plain run, and no clean ``make signoff`` of
  it ran through.
