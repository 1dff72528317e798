Release 1.1 development build: spare cells and the hold clean-up
=================================================================

This records the development build of release 1.1 in the repository's own checkout, from an empty
build folder, with every flow stage at 8 threads (``NUM_CORES=8``), as ``make signoff`` runs them.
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
       touched: ``flow/lib/eco_route.tcl``.
