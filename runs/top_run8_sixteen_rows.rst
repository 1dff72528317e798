Top run 8: sixteen combiner rows in the frozen outline
======================================================

Run 8 took ``gather_engine`` to routing with ``COMBINER_ROWS`` back at 16 (commit ``4f973d1``), to see
whether the top still closes in the outline fixed at the RTL freeze before the clean rebuild of both
levels. Floorplan, pins, grid and flow settings were those of run 7, and the slice came in through the
views of its earlier ECO database. The flow ran at 8 threads.

Synthesis grew from 43,472 to 51,717 cells (standard-cell area 7,290 to 8,150 um\ :sup:`2`), nearly
all of it in the combiner (16,366 cells against 8,178). Placement reached 59% utilization of the
notched core, against 57.7% in run 7, and the placed design had no negative setup slack with
``scan_en`` low (worst +56.4 ps). Global routing ended without overflow at +6.3 ps (flow estimate), and
detailed routing converged in eight iterations to no violations::

    Number of violations = 23983, 3456, 2869, 140, 7, 2, 2, 0

While the run was in its finishing step, the crossbar's credit reserve changed in the RTL (commit
``2db84ce``). The flow's finishing target depends on the RTL through synthesis, so it started over
from synthesis in the same folder. The routed database was copied out before the new synthesis reached
it and finished in a folder of its own (``do-finish do-gds`` and the GDS dedupe), and sign-off judged
that copy with ``-D results=...``. Its synthesized netlist had been replaced by then, so ``equiv``
compared the layout with the new RTL's synthesis and failed on the one register that changed
(``requests.value_credit_ok``), as expected. DRC was stopped unfinished to free cores for the clean
rebuild. Everything else that was run passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 7 (8 rows)
     - Run 8 (16 rows)
   * - setup, func, SS
     - +71.1 ps
     - +40.6 ps
   * - hold, func, SS / FF
     - +3.5 / +6.3 ps
     - +25.2 / +1.9 ps
   * - IR drop VDD / VSS
     - 1.47% / 1.61%
     - 1.48% / 1.62%
   * - slew, capacitance, clocks, routing, LVS
     - pass
     - pass
   * - cells placed
     - 45,660
     - 51,717 synthesized, 59% utilization

The three worst setup paths at SS and the worst hold paths, from sign-off's reports
(``scripts/path_summary build/signoff/dev8``):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start
     - End
     - Depth
     - Largest stage
   * - setup SS
     - +40.6
     - ``off_tready``
     - ``packer/off_port/out_data[16]``
     - 3 + 4 buffers
     - hold buffer ``hold9044`` (HB4xp67), 120.2 ps
   * - setup SS
     - +41.1
     - ``off_tready``
     - ``packer/off_port/out_data[18]``
     - 3 + 4 buffers
     - the same hold buffer, 120.2 ps
   * - setup SS
     - +41.7
     - ``expander/position[1]``
     - ``expander/leaf_ranges/count[2]``
     - 13 + 7 buffers
     - clock-to-output of the start flop, 88.3 ps
   * - hold SS
     - +25.2
     - ``fill_data[63]``
     - ``fill/beat_data[63]``
     - 0 + 1 buffer
     - input buffer ``input483``, 60.9 ps
   * - hold FF
     - +1.9
     - ``builder/queue_write_data[112]``
     - ``level_queue[1].ranges/memory``
     - 1 + 2 buffers
     - hold buffer ``builder/hold8828``, 42.2 ps

The two worst setup paths start at the ``off_tready`` port and pass a 120 ps delay cell that the
flow's hold repair put on the skid buffer's load path. The fast-corner hold margin into the level
queue macro is thin. Both sit on paths that the flow repairs, so they are left to the clean rebuild
and its ECO stage rather than to a change of the flow. Sixteen rows therefore close in the frozen
outline, and no other value was tried.
