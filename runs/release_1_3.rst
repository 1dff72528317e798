Release 1.3: revision 2 from its RTL, two faults mended, clock gates at the top
===============================================================================

Release 1.3 builds revision 2 of the engine from its RTL in a new layout of both levels. The RTL mends
two faults that releases 1.1 and 1.2 share, the top gains clock gates, and the shift constraints of
both levels time ``scan_en``. The records below come from two builds of the same flow inputs
(commit ``f4969a3``; ``1264962`` and ``066e138`` add ``runs/signoff.csv`` and ``signoff/pending`` rows
only), both at 8 threads from an empty build folder on this machine.

Builds
------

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

Verdicts
--------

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

Figures
-------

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

- No clean ``make signoff`` ran through. The clean build repeated the development build wherever both
  ran (slice flow, ECO and sign-off; the top's synthesis, placement and clock tree), and was stopped in
  the top's detailed route. The top's figures come from the development build alone.
- The top is not signed off: ``clocks`` (beat FIFO leaves), ``rtl`` (the combiner's storage read as a
  memory) and ``mutants`` (25 of 30, survivors not tried for equivalence) stand open, as above. The
  ``crossings`` entry for the shift mode was added after the ``--record`` run and judged by the plain
  run.
- ``--release`` was not run at either level, and ``make handoff`` was not run, so the integration
  notes' figures are still release 1.1's.
- The top's setup margin at SS is +14.9 ps in sign-off, short of the +20 ps aimed at, on the same
  ``tready`` to skid-register paths as before. The fast-corner hold margin fell to +2.8 ps.
- The bench catches the lost job-end reservation only from its second occurrence, and the control
  reset case corrupts a later job, not the running one, on the old RTL.
- Survivors 8, 25 and 102 are judged equivalent by reading only.
