Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and
a second reading of the plan followed later. Each row gives the failing case, its severity, the fix
that the specification now carries, and the test or run that covers it. Bench runs are named by their
``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One level, lists of length 5, every other row selected: slices 1 and 3 answer rows about 30
       cycles ahead of slices 0 and 2, about 27 rows are open against a combiner of 8, and responses
       are lost.
     - high
     - A row lives in combiner slot tag mod ``COMBINER_ROWS`` (16), and the expander opens it only while
       that slot is free and fewer than 62 of the 64 macro rows are in use, so every response finds
       its row and each row is written once.
     - ``+test=combiner``; ``+test=workload`` at 16 rows and depth 48 (3.813 leaves a cycle, bench on
       commit ``4f973d1``)
   * - R2
     - ``sel_tvalid`` and ``fill_valid`` rise together on an idle engine, both beats are taken, and each
       port then waits for the other.
     - high
     - Selection beats go into an input FIFO, and one registered chunk state decides who owns the banks.
       The plan's combinational interlock would leave 136 ps for over 300 um of wire.
     - ``+test=chunks``
   * - R3
     - A 600-row job, a batch whose level 1 is empty, or a job of null rows leaves the column writer
       counting packets wrongly, and a job without leaves has no beat for ``val_tlast``.
     - high
     - One packet per level per batch with the level in ``off_tdest``, one empty beat for an empty
       level, one null value beat for a job without leaves.
     - ``+test=format``
   * - R4
     - A beat is taken in the cycle in which reset asserts, and a register behind a clock gate whose
       enable is held in reset never resets.
     - high
     - Every ready and valid output is gated by its domain's reset, and ``clock_gate`` passes the clock
       in reset. Minimum reset lengths are specified.
     - ``+test=resets``; gate-level simulation from random and all-ones starts
   * - R5
     - The throughput arithmetic left out level 0's queue writes, level 1's groups and each job's
       hand-overs, so the plan's margin was smaller than stated.
     - high
     - The budget counts those costs and fixes the workload's density at one half.
     - ``+test=workload`` (``leaf_per_cycle``)
   * - R6
     - The described slice synthesizes to about a third of the sheet's 22,000 cells, so the plan's
       floorplan would start near 35% utilization.
     - high
     - The queue depth is set from the first synthesis count within 16 to 48, and the slice and outline
       are sized from the real count. No logic is added to reach a size.
     - first synthesis, recorded in the run table
   * - R7
     - A one-cycle error on ``clk`` falls between two ``ctl_clk`` edges and is missed, and a counter on
       ``ctl_clk`` counts half the beats.
     - medium
     - Sticky bits and counters live in the ``clk`` domain and are read over the synchronous path.
     - ``+test=status``
   * - R8
     - A level-1 range reads offsets 10, 15, 12, 20. Nulling the negative length gives 13 children,
       while the range handed down holds 10.
     - medium
     - Each offset is clamped between the previous clamped offset and the next level's count, and both
       the lengths and the child range come from the clamped values.
     - ``+test=malformed``; reference model self-test
   * - R9
     - A fill beat without a write mask overwrites the other lanes of its bank word, and arrays whose
       bases share a word corrupt each other.
     - medium
     - Whole-word writes from ascending aligned bursts, array bases aligned to whole slice words, and
       every fill write drops the cached validity words.
     - ``+test=chunks`` (reload and boundary reads)
   * - R10
     - With a register in front of the macro, a value request needs eight to nine edges to reach the
       reorder buffer against the sheet's seven.
     - medium
     - The arbiter drives the macro pins directly, with a bypass when the queue is empty, which gives six
       edges to the combiner register.
     - ``+test=latency``; ``make request-latency`` measures every conflict-free request at 6 cycles on
       all four slices (bar 7)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A job meant for the next chunk waits in the input FIFO while the current chunk is loaded. It then
       takes the banks ahead of the fill and gathers from the old chunk, or from a chunk loaded one
       array at a time.
     - high
     - ``fill_last`` ends a whole chunk, and ``sel_tuser`` on a job's last beat marks the last job on the
       chunk. Jobs run only in the Loaded state, and a fill starts only in the Empty state.
     - ``+test=chunks``
   * - S2
     - A 256-row job followed by a 44-row job gives the same offsets packets as one 300-row job, and with
       start offsets the total of the last list never leaves the engine.
     - high
     - Each element's end offset is sent, with a leading zero implied once per job and level, and
       ``off_tdest[2]`` marks the packets of the job's last batch.
     - ``+test=format``
   * - S3
     - The top's IR-drop analysis leaves out the four slices' 56 mW of SRAM power and their logic, so the
       top can pass its 2.0% while the real drop is larger.
     - medium
     - Sign-off charges each hardened slice with the power of its own sign-off run by default. In the
       top's whole sign-off run on run 7 the power check notes that each ``gather_slice`` counts with the
       23.5 mW of its own run, and the IR analysis carries 23.5 mW on each of ``u_slice_0`` to
       ``u_slice_3`` (94.0 of the 148.9 mW it spreads over the grid). The top's drop of 1.47% on VDD
       and 1.61% on VSS (against 2.0%) therefore includes all four slices. The drop inside a slice is
       the slice's own share (specification, Power).
     - top sign-off run 7, ``power`` and ``ir``; the slice's ``ir`` on its ECO database
   * - S4
     - A column writer that takes the whole last-level offsets packet before it raises ``val_tready``
       hangs the engine once the reorder buffer fills, and so does the reverse order.
     - medium
     - The interface requires the writer to accept each stream without waiting on the other, and the
       integration notes repeat it. No buffer of a whole batch is added.
     - ``+test=backpressure`` (each stream held off for 2,000 cycles while the other runs)
   * - S5
     - A clear command sent as a toggle gives a false command when one domain alone is reset.
     - medium
     - Not applicable to this design. ``CLEAR`` is a one-cycle ``ctl_clk`` level that ``clk`` logic
       samples, its action is idempotent, and no toggle crosses between the clocks.
     - ``+test=resets`` (each reset alone after a clear)

Reading of the landed design
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - With 8 combiner rows at most 32 value requests are outstanding in the whole engine, so entries
       33 to 48 of every slice's 48-entry request queue can never be occupied and the credit reserve of
       8 never acts. A third of each queue is area with no function, and the throughput figure does not
       exercise the frozen depth.
     - medium
     - ``COMBINER_ROWS`` back to 16, as planned, so that up to 64 requests can be outstanding and one
       slice can fill its queue under bank conflicts. The depth stays 48 and the slice RTL is unchanged.
       The first hotspot run then peaked at 44 entries: the crossbar's credit reserve of 8 assumed four
       requests a slice in each of the two stages ahead of the count, where the expander can send at
       most two. The reserve is now 4, with an assertion on the two-request bound in the crossbar.
     - ``+test=hotspot`` (leaves of many rows in one slice, queue occupancy counted at the slice ports);
       ``+test=workload``

Release 1.1 plan: spare cells
-----------------------------

A reading of the release 1.1 plan (spare cells at both levels and the top's setup margin) before the
work. Each finding changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - ``make signoff`` runs sign-off without ``--record``, so its ``record`` check holds every main
       figure to the committed record. Spares and the hold clean-up move cell area, power, wire length
       and endpoints past 2%, so the first clean build fails ``record`` at the slice, and the top's
       ``levels`` check with it, as release 1.0's build did.
     - high
     - Both levels are recorded with ``--record`` on the development build that passes, the record is
       committed, and only then does the clean ``make signoff`` of that commit start.
     - The clean build's ``record`` check at both levels (run record of release 1.1)
   * - V2
     - The kit has no scan flip-flop with a reset pin and its resettable flip-flops have no scan input,
       so a "scan flip-flop with reset" spare cannot exist. A spare check that fails every spare whose
       inputs are not all tied, or whose output is loaded, fails every spare flip-flop on a chain and on
       the tree.
     - medium
     - Spare flip-flops are SDFHx1 only, and a reset is built from a spare gate at D. The check judges
       gates and flip-flops by their own rules: a flip-flop's D tied, its clock from ``clk``, its SE
       from ``scan_en``, its output to the next scan input only (specification, `Spare cells`).
     - ``scripts/spare_check`` on both levels' final databases (``make spares-gather_slice``,
       ``make spares-gather_engine``) and its failing case (``make spares-broken``)
   * - V3
     - The chains are stitched after the first global placement, without pins. Spare flip-flops made
       after global placement, as is usual for gates, miss the chains, and the scan shift simulation and
       the floorplan check then fail on scan flip-flops outside any chain.
     - high
     - The spare clusters are made in the stitching step, before the chains are cut, with the
       flip-flops' clock pins on ``clk``, so the stitching chains them like any other.
     - The scan shift simulation of each level's final netlist, whose chains hold the spare flip-flops
       (``make scan-gather_slice``, ``make scan-gather_engine``), and the floorplan check
   * - V4
     - The top's ECO sizes the driver of any non-clock net over its slew target to a larger cell of
       the same family. A chained spare flip-flop driving a long hop qualifies, and the spare check
       then fails a sound build on a resized spare.
     - medium
     - Spare flip-flops are dont_touch from the end of the clock tree stage, and the ECO's sizing
       passes every spare by name. Gates and tie cells are dont_touch from the start. OpenROAD's hold
       repair stops on a dont_touch flip-flop's scan path, so the flip-flops are free while the global
       route stage repairs and while the ECO edits (specification, `Spare cells`).
     - ``scripts/spare_check``'s resized and dont_touch rules on both levels' final databases

Release 1.2 plan: metal-only ECO 1
-----------------------------------

A reading of the ECO 1 plan (chunk release, ``RELEASED`` and the revision ``ID``, made on the top's
spare cells) before the work. Each finding changed the plan. Y5 to Y7 were found later. Y5 came from
the testbench on the revision 2 RTL and Y6 from a reading of that RTL, and each moved the ``clk`` cycle
in which the release is decided. Y7 came from the first ECO build.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The ``CLEAR`` decode is a ``ctl_clk`` signal and stays high for two ``clk`` cycles. A
       ``fill_last`` beat is accepted in the first while the chunk is Filling, so nothing acts. In the
       second the chunk is Loaded and ``chunk_loaded`` is still 0, so no job can start and ``BUSY`` is
       0, and the release drops the chunk that has just been loaded. The same happens when ``BUSY``
       falls between the two cycles.
     - high
     - One ``clk`` cycle decides, and the interface names it. Two ``clk`` flip-flops sample the
       decode, ``release_seen`` and ``release_pulse`` (``release_request & release_seen``), and
       ``release_act`` is taken from ``release_pulse``, which is 1 only in the cycle after the commit
       cycle. A ``fill_last`` beat accepted in either cycle of the decode then comes before the release,
       which acts on that chunk as the interface states. The first cycle of the decode decided at first
       (``~release_seen``), and Y5 and Y6 moved the decision to where it is now.
     - ``+test=chunks`` (releases from the cycle before to two cycles after a ``fill_last`` beat and a
       middle fill beat, and from the cycle before to the cycle after a job start), at RTL and on the
       ECO netlist (gate-level runs of ``gather_engine_eco1``)
   * - Y2
     - The write is committed in the ``ctl_clk`` cycle in which the synchronized control reset first
       asserts. ``clear_errors`` and ``clear_counters`` take the reset and never act, and the write gets
       no response, but an ungated bit-2 decode still releases the chunk.
     - medium
     - The bit-2 decode is gated by the control reset, as bits 0 and 1 are, in the RTL and in the ECO.
     - ``+test=resets`` (a control reset at its minimum length asserted in each ``clk`` cycle from the
       one that ends on the handshake of a ``CLEAR`` of all three bits to the second after its commit
       cycle, with all three bits acting or none), at RTL and on the ECO netlist (gate-level runs of
       ``gather_engine_eco1``)
   * - Y3
     - The router moves neighbours and clock trunks whatever their wire type, and the project's ECO
       route removes the whole wiring of every net whose pins change and, on a pin-access failure, of
       the nets near the changed cells. Any such net with M6 or M7 wiring changes those masks, against
       the plan's promise and a ``[frozen]`` table that holds them.
     - high
     - The changed nets are routed in a scratch session from the start DEF, with every other net
       special and signal routing on M2 to M5, and their wiring is spliced into the patched DEF. Taps
       are chosen on nets whose wiring stays below M6.
     - the ``[frozen]`` layer items of ``gather_engine_eco1``
   * - Y4
     - The release acts, the blocked fill source loads a short chunk at once, and software reads
       ``LOADED`` = 1 and takes the release as not acted. A second release then drops the new chunk.
     - medium
     - ``STATUS`` bit 5 ``RELEASED``, sticky, set when a release acts and cleared with the error bits.
     - ``+test=chunks`` (a release in the cycle before a held-off one-beat chunk, with ``LOADED`` and
       ``RELEASED`` both read as 1) and ``+test=status`` (``RELEASED`` kept through a fill and a job,
       cleared by bit 0), at RTL and on the ECO netlist (gate-level runs of ``gather_engine_eco1``)
   * - Y5
     - With the release decided in the first ``clk`` cycle of the commit, a control reset asserted
       (``ctl_rst_n`` falling) in the second cycle comes before the ``ctl_clk`` edge that registers
       ``CLEAR`` bits 0 and 1 and the response. It drops them, while the chunk has already been
       released and ``RELEASED`` is set. A control reset that drops bits 0 and 1 must drop bit 2 too.
     - medium
     - The release is decided only from what was registered on that ``ctl_clk`` edge. Y5 first moved
       the decision to the second ``clk`` cycle of the commit, which ends on the edge, and Y6 then to
       ``release_pulse``, which is set on it. A control reset asserted at any time before the edge
       drops all three bits.
     - ``+test=resets`` (the cases of Y2, which also check that the write is dropped when the reset
       comes in either ``clk`` cycle of its commit cycle and carried out when it comes later), at RTL
       and on the ECO netlist (gate-level runs of ``gather_engine_eco1``)
   * - Y6
     - With the release decided in the second ``clk`` cycle of the commit, the decode went straight into
       the D pins of ``chunk_state``, ``chunk_loaded`` and ``RELEASED``. It is gated by the control
       reset, which asserts asynchronously (``ctl_rst_n`` falling), so the control reset reached those
       ``clk`` flip-flops without a ``clk`` register. A ``ctl_rst_n`` edge inside the setup and hold
       window of the deciding edge can leave them disagreeing, for example Empty with ``chunk_loaded``
       still 1, and that partial release persists.
     - medium
     - ``release_seen`` and ``release_pulse`` alone sample the decode, and the release is decided from
       ``release_pulse`` in the cycle after the commit cycle, so the three flip-flops all take it from
       one register.
     - ``+test=resets`` (a control reset at its minimum length in each ``clk`` cycle around the write,
       the cases of Y2), at RTL and on the ECO netlist (gate-level runs of ``gather_engine_eco1``).
       The bench asserts the reset between ``clk`` edges, and the metastable window itself is not
       simulated.
   * - Y7
     - The first ECO build tapped the ``STATUS`` select for ``RELEASED`` at the output of a
       ``NOR5xp2`` and ran it 19.6 um to the spare. Its slew at SS was 289 ps against the 320 ps limit,
       which leaves 31 ps of margin on a weak driver.
     - low
     - The ECO taps the same select at the output of its buffer (``registers/net6551``).
     - the electrical check of ``gather_engine_eco1``

Release 1.3: two RTL faults, scan enable timing and the top's clock gates
--------------------------------------------------------------------------

Release 1.3 builds revision 2 from its RTL in a new layout of both levels, so rows Y1, Y2 and Y4 to Y6
above are now covered by the same bench runs at RTL and on the netlists of ``gather_engine``. Rows Y3
and Y7 concern release 1.2's ECO alone. Z1 and Z2 came from runs of the bench and Z3 and Z4 from a
reading of the constraints and the RTL. Z5 and Z6 came from a reading of the clock gating plan, and Z7
and Z8 from the first top layout's sign-off run, which they kept from passing.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - Job A (``L`` = 3) runs, ``LEVELS`` is written to 1, and job B waits in the input FIFO. The
       sequencer launches A's last end record in cycle ``t`` and B starts in ``t + 1``, so ``levels``
       holds B's value from ``t + 2``, when A's end record reaches the stage register and its leaf
       flag is taken from ``levels``. A's leaf pass then ends without ``record_leaf`` and its marker,
       and the value stream loses beats, gains a ``val_tlast`` or hangs with ``BUSY`` at 1. A control
       reset and a new ``ENABLE`` while A runs does the same.
     - high
     - The leaf flag is decided in the launch cycle from the captured ``levels`` and carried down the
       record pipeline beside the level. Every other field that the pipeline takes from the captured
       configuration is read at the latest in the cycle after the launch, which is still the running
       job's, because a job's last launch is always its end record.
     - ``+test=status`` (part ``handover``: all twelve ordered pairs of different ``L`` and two full
       rewrites, each twice, then a job that fills the range FIFO) and ``+test=resets`` (part
       ``handover``: the control reset in both ``ctl_clk`` phases), at RTL and on both netlists of
       ``gather_engine``
   * - Z2
     - A ``STATUS`` read whose address handshake falls on the ``ctl_clk`` edge that starts cycle ``f``
       or ``f + 1`` of a ``fill_last`` beat reads ``LOADED`` 0 and ``FILLING`` 0, because ``LOADED``
       was the job-start gate ``chunk_loaded``, which rises in cycle ``f + 3``.
     - medium
     - ``LOADED`` reads the chunk state. Job starts keep waiting for ``chunk_loaded``.
     - ``+test=chunks`` (part ``loading``: reads with their handshake in each cycle from ``f - 2`` to
       ``f + 4`` after three kinds of burst), at RTL and on both netlists of ``gather_engine``
   * - Z3
     - The shift constraints held ``scan_en`` at 1 and the functional ones at 0, so no mode timed its
       switch into about 10,000 SE pins and the clock gates' test enables, at either level.
     - medium
     - The shift constraints leave ``scan_en`` free, so both levels time its switch at 100 MHz at every
       corner, the slices' pins included through their timing models.
     - sign-off timing of the ``shift`` mode at both levels
   * - Z4
     - The top had no clock gate, so its enable-loaded banks were clocked in every cycle, including
       while the engine is idle or waits for a chunk.
     - medium
     - Clock gates on the top's wide enable-loaded banks (specification, Clocks, resets and modes), 119 gates
       in the RTL.
     - the bench at RTL and on both netlists, scan shift simulation through every chain, sign-off
       timing and power of ``gather_engine``
   * - Z5
     - A configuration field behind a gate whose enable is the write decode would keep its value
       through the control reset, because the decode is held low in reset.
     - medium
     - The configuration fields' gates are opened by the control reset, as ``clock_gate`` does, and
       the fields load zero while it is asserted.
     - ``make reset-xcheck`` and ``+test=resets``
   * - Z6
     - A gate on the output ports' skid and output registers would take its enable from ``off_tready``
       and ``val_tready``, the inputs with the least setup slack in release 1.2 (+15.4 ps at SS), and
       the gate's setup time comes on top.
     - low
     - Not gated. The specification lists the enable-loaded flip-flops that keep a load enable.
     - sign-off timing of ``gather_engine``
   * - Z7
     - The combiner's ``slot_data`` and ``slot_vbit`` are unpacked arrays written by 64 processes, each
       on its own gated clock. Sign-off's reading of the RTL infers a memory with 64 write clocks from
       them and cannot map it, so the RTL is not compared with the netlist, and the mutant prover
       tries no survivor for equivalence.
     - high
     - Release 1.3's second top layout: each lane of each slot keeps its data and valid bit in a
       generate block of its own, as the FIFO entries do, and ``slot_data`` and ``slot_vbit`` only
       carry the stored values. The synthesized netlist is unchanged apart from source attributes.
     - ``rtl`` and ``mutants`` of ``gather_engine``
   * - Z8
     - Each of the beat FIFO's eight entries has a gated net of 141 flip-flops spread along the bank.
       The tree builder's leaves carry up to 16 of them on one buffer, and 129 clock pins reach 98.5 ps
       of slew at TT against 60 ps.
     - medium
     - Release 1.3's second top layout. The cause was the buffers' place, not the count: the tree
       builder's H-tree behind a gate over a 110 um bank left leaf buffers up to 63 um from their
       flip-flops, and the router ran that wire on M2 and M3. The clock stage now moves every buffer
       that drives only register clock pins onto their centroid when it lies more than 10 um away
       (``flow/gather_engine/clock.tcl``), ahead of legalization.
     - ``clocks`` of ``gather_engine``

Known weaknesses
----------------

These are faults that cost area or margin but no function. They stay in this release and are listed
so that a later revision can take them up.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Case
     - Severity
     - Reason for no fix, and estimate
     - Covered by
   * - W1
     - ``slice_request_queue`` takes up to four value requests a cycle, but the expander sends a slice
       at most one leaf from each of its two ranges, so at most two arrive. The logic for a third and
       fourth arrival (ranks, bank buses, entry writes, write pointer) serves no reachable case, and the
       top's mutants that break only those terms of the write pointer and of ``arrivals_select``
       survive.
     - low
     - None in this release, because the slice RTL stays frozen. Limiting the queue to two arrivals is a
       candidate for area recovery after the release. In a scratch copy at commit ``4f973d1``, the
       flow's synthesis of the slice with the first two valid lanes taken after the input register
       gives 5,340 cells and 916.3 um\ :sup:`2` of standard cells, against 5,594 cells and
       926.4 um\ :sup:`2` for the frozen RTL (926.1 um\ :sup:`2` in the slice's own synthesis). That
       is 254 cells and 10 um\ :sup:`2` (1.1%) less. Packing the two requests ahead of the input
       register as well removes 64 flip-flops more, for 5,309 cells and 900.2 um\ :sup:`2` (285 cells
       and 26 um\ :sup:`2`, 2.8% less). The slice outline is fixed, so the gain is utilization
       headroom, not a smaller die.
     - All 11 bench runs pass on the first variant, with 3.813 leaves a cycle as on the frozen RTL.
       Synthesis only: neither variant was placed or signed off.
