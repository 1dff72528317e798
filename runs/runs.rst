Run table
=========

Setup and hold at SS with 5% OCV and 35 ps setup uncertainty, from the flow's own reports (estimates
before extraction; SRAM views typical only). Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice 0, depth 32
     - gather_slice
     - global placement
     - +140.8
     - 0
     - -12.6 (ideal clock)
     - 
     - 
     - 722.6
     - slice_first_synthesis
   * - slice 1, depth 48
     - gather_slice
     - clock tree, stopped (RSZ-0060)
     - +219 (placement)
     - 0
     - -15 (ideal clock)
     - 
     - 
     - 926.1
     - slice_first_synthesis, slice_clock_tree_hold
   * - slice 3
     - gather_slice
     - clock tree
     - 
     - 
     - +8.0 (1,705 hold buffers)
     - 
     - 
     - 
     - slice_clock_tree_hold
   * - slice 4
     - gather_slice
     - detailed route, stopped
     - +56.6 (global route)
     - 0
     - +4.0 (global route)
     - 0
     - 1,193 after three iterations
     - 
     - slice_detailed_route_density
   * - top 1
     - gather_engine
     - global placement
     - -124.3 (scan_en free), +55.8 (func)
     - -42,671
     - 
     - 
     - 
     - 6,823 (synthesis)
     - top_first_placement
   * - top 2
     - gather_engine
     - global placement
     - -47.4 (scan_en free), +102.8 (func)
     - -5,993
     - 
     - 
     - 
     - 
     - top_first_placement
   * - slice 5
     - gather_slice
     - detailed route, unfinished
     - 
     - 
     - 
     - 
     - 5,021, 903, 895, 40, 4 after iterations 0 to 4
     - 
     - slice_detailed_route_density
   * - slice 6
     - gather_slice
     - global route
     - +49.2
     - 0
     - +8.1
     - 0
     - 
     - 
     - slice_route_and_signoff
   * - slice 6
     - gather_slice
     - GDS; sign-off FAIL (clock slew at TT)
     - +56.3 (sign-off, SS)
     - 0
     - +0.6 (sign-off, FF)
     - 0
     - 0 router, 0 DRC
     - 1,260.2
     - slice_route_and_signoff
   * - slice 6 ECO
     - gather_slice
     - ECO on the routed slice; SIGNOFF PASS
     - +57.7 (sign-off, SS)
     - 0
     - +7.7 (sign-off, FF)
     - 0
     - 0 router, 0 DRC
     - 1,265.8
     - slice_route_and_signoff
   * - top 4
     - gather_engine
     - detailed route, trial sign-off
     - +14.2 (global route)
     - 
     - +8.0 (global route)
     - 0
     - 0 router
     - 
     - top_route_and_signoff
   * - top 6
     - gather_engine
     - GDS; whole sign-off run FAIL
     - +59.5 (sign-off, SS)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0 router, 8 M6.AUX.3
     - 6,122.0
     - top_route_and_signoff
   * - top 7
     - gather_engine
     - GDS; new M8 and M9 grid, no inferred memories; whole sign-off run OPEN (mutants)
     - +71.1 (sign-off, SS)
     - 0
     - +3.5 (sign-off, SS)
     - 0
     - 0 router, 0 DRC
     - 6,222.4
     - top_run7_signoff
   * - top 8
     - gather_engine
     - GDS in a copy; 16 combiner rows, physical sign-off checks only
     - +40.6 (sign-off, SS)
     - 0
     - +1.9 (sign-off, FF)
     - 0
     - 0 router
     - 8,150 (synthesis)
     - top_run8_sixteen_rows
   * - slice release
     - gather_slice
     - clean rebuild, two ECO rounds; SIGNOFF PASS (``--record``, ``--release``)
     - +32.2 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 router, 0 DRC
     - 1,262.7
     - release_first_build
   * - top release, first build
     - gather_engine
     - clean rebuild to GDS against the first slice ECO round's views, ECO on a copy; SIGNOFF PASS (``--record``, ``--release``) against the final views
     - +37.0 (sign-off, SS)
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0 router, 0 DRC
     - 7,214.8
     - release_first_build
   * - slice release, second build
     - gather_slice
     - the first build's ECO database, not rebuilt (same files); SIGNOFF PASS (``make signoff``, ``--release``)
     - +32.2 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 router, 0 DRC
     - 1,262.7
     - release_1_0
   * - top release, second build
     - gather_engine
     - ``make signoff`` to GDS against the final slice views; ECO with marker, port-register and hold steps; SIGNOFF PASS (``--record``, ``--release``)
     - +9.2 (sign-off, SS)
     - 0
     - +7.2 (sign-off, FF)
     - 0
     - 0 router, 0 DRC
     - 7,283.8
     - release_1_0
   * - slice 1.1 development
     - gather_slice
     - from an empty build folder with spares; ECO with bank clock, setup and hold rounds; SIGNOFF PASS (``--record``)
     - +20.8 (sign-off, SS)
     - 0
     - +7.6 (sign-off, FF)
     - 0
     - 0 router, 0 DRC
     - 1,278.0
     - release_1_1_development
   * - top 1.1 development
     - gather_engine
     - against the final slice views with spares, tree-stage port-register moves and 8 ps hold margin; ECO hold round; SIGNOFF PASS (``--record``)
     - +15.5 (sign-off, SS)
     - 0
     - +7.8 (sign-off, FF)
     - 0
     - 0 router, 0 DRC
     - 7,209.1
     - release_1_1_development
   * - slice release 1.1
     - gather_slice
     - ``make signoff`` from a clean checkout of ``c4dd7b2``; equal to the development build; SIGNOFF PASS (``make signoff``, ``--release``)
     - +20.8 (sign-off, SS)
     - 0
     - +7.6 (sign-off, FF)
     - 0
     - 0 router, 0 DRC
     - 1,278.0
     - release_1_1
   * - top release 1.1
     - gather_engine
     - same ``make signoff``, against the final slice views; equal to the development build; SIGNOFF PASS (``make signoff``, ``--release``)
     - +15.5 (sign-off, SS)
     - 0
     - +7.8 (sign-off, FF)
     - 0
     - 0 router, 0 DRC
     - 7,209.1
     - release_1_1
   * - top release 1.2 (ECO 1)
     - gather_engine_eco1
     - clean ``make signoff`` of ``b879d7e``: metal-only ECO on release 1.1's routed top, 23 spares, 54 nets rerouted on M2 to M5; equal to the development build; SIGNOFF PASS (``make signoff``, ``--release``)
     - +15.4 (sign-off, SS)
     - 0
     - +7.8 (sign-off, FF)
     - 0
     - 0 router, 0 DRC
     - 7,209.1
     - release_1_2
   * - slice release 1.3
     - gather_slice
     - development build and clean ``make signoff`` of ``f4969a3`` (``1264962``), byte for byte equal; shift mode times ``scan_en``; SIGNOFF PASS
     - +20.8 (sign-off, SS)
     - 0
     - +7.6 (sign-off, FF)
     - 0
     - 0 router, 0 DRC
     - 1,278.0
     - release_1_3
   * - top release 1.3
     - gather_engine
     - first top layout, development build of ``f4969a3``: new layout with 119 clock gates; SIGNOFF OPEN, 27 passed (clock slew at TT, RTL comparison and mutants on the pending list)
     - +14.9 (sign-off, SS)
     - 0
     - +2.8 (sign-off, FF)
     - 0
     - 0 router, 0 DRC
     - 6,986.4
     - release_1_3
   * - top release 1.3, second layout
     - gather_engine
     - clean build of ``9e2a6e6``: combiner rows in per-lane generate blocks, far clock leaf buffers moved onto their registers; SIGNOFF PASS, 30 passed, in ``make signoff``
     - +22.1 (sign-off, SS)
     - 0
     - +2.5 (sign-off, FF)
     - 0
     - 0 router, 0 DRC
     - 7,011.2
     - release_1_3
