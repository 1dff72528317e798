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
     - A row lives in combiner slot tag mod ``COMBINER_ROWS`` (8), and the expander opens it only while
       that slot is free and fewer than 62 of the 64 macro rows are in use, so every response finds
       its row and each row is written once.
     - ``+test=combiner``; ``+test=workload`` at the frozen combiner size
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
     - Sign-off charges each hardened slice with the power of its own sign-off run by default. The top's
       sign-off report is checked to include the four slices.
     - top sign-off run, ``power`` and ``ir``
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
