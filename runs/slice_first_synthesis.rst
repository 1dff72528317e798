Slice: first synthesis and queue depth
======================================

The first synthesis of ``gather_slice`` with the approved cell list, at ``REQUEST_QUEUE_DEPTH`` 32, gave
4,547 standard cells and three macros, with 1,605 flip-flops and 722.6 um\ :sup:`2` of cell area
(57.5% LVT, 42.5% RVT, no SLVT, no banned cell). Global placement at SS with estimated parasitics and
ideal clocks gave WNS +140.8 ps, TNS 0 and a worst hold of -12.6 ps, on a die of 70.416 by 88.560 um at
53.9% utilization.

The count is about a fifth of the 22,000 cells that the sheet planned, as review finding R6 expected.
A quick synthesis of the slice alone at depths 16, 32 and 48 gave 2,836, 3,810 and 4,849 cells (macros
as black boxes, mapped without buffering), so no depth in the accepted range comes near the plan.
The depth was set to 48, the nearest, and frozen.

The rerun at depth 48, with the slice's fill port narrowed from 128 to 64 bits, gave:

::

    [INFO FLW-0910] Slice: cells 926.1 um2, banks 2457.8 um2, core 72.576 x 86.400 um, die 74.736 x 88.560 um, utilization 54.0%
    [INFO FLW-0901] Scan: replaced 2133 flops with their scan twins.
    [INFO FLW-0911] Scan chain 0: 1066 flops.
    [INFO FLW-0911] Scan chain 1: 1067 flops.

.. list-table::
   :header-rows: 1

   * - Depth
     - Flip-flops
     - Cell area (um2)
     - Die (um)
     - Placed WNS (ps)
   * - 32
     - 1,605
     - 722.6
     - 70.416 x 88.560
     - +140.8
   * - 48
     - 2,133
     - 926.1
     - 74.736 x 88.560
     - +219

The sustained throughput at depth 48 is measured by the bench's workload run, which did not pass on
the RTL of this run (see the run table).
