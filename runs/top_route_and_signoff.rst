Top: clock tree, routing and sign-off
=====================================

These runs took ``gather_engine`` from synthesis to GDS with the four slices as hard macros. Runs 3 to
5 developed the clock tree and routing stages, and run 6 is the database that the whole sign-off run judged. Run 6
read the slice views of its ECO variant (written from ``eco/6_final``), whose clock pin has an
insertion delay of 162.4 ps at the slow corner and 101.4 ps at the fast one (the midpoint of the
Liberty's ``min_clock_tree_path`` and ``max_clock_tree_path``). Figures from the flow are estimates
before extraction; the sign-off figures are from extracted parasitics, with the SRAM paths resting on
typical-only views.

.. image:: gather_engine_run6.png

Global route at the notch
-------------------------

Run 2's trial global route had overflowed at the notch. The trial was repeated on run 3, once on the
global placement and once on the legalized placement that the flow routes:

::

    3_3_place_gp   M2 2 / 0 / 15   M3 0 / 2 / 13   M4 1 / 0 / 6    Total 3 / 2 / 34
    3_place        Total 0 / 0 / 0
    violation type: Horizontal congestion  srcs: net:fill_data[6]  capacity:0 usage:1
        bbox = (211.4700, 123.6900) - (212.0400, 124.2600)

All 34 overflows lay in the two gcell columns that the notch's west edge (x = 212.00 um) cuts, on
the fill pins and on ten cells that global placement had left inside the notch. Detailed placement moves
every cell out (none inside the notch or its margin afterwards), and the legalized placement routes
without overflow, so the floorplan, the notch blockage and the fill pins were left as they were. Every
global route of runs 4 and 6 also had no overflow on any layer (14.5% of the resources used, M7 0.1%).

Clock tree
----------

The tree builder gets only the clock-cell list (BUFx4, BUFx8 and BUFx12f in LVT) and no dummy loads.
All SRAM and slice clock pins are taken off before it runs. It built ``clk`` six levels deep over
7,886 sinks (361 leaf buffers) and ``ctl_clk`` three levels deep over 213. Four problems were then
fixed after the tree, in ``flow/gather_engine/clock.tcl``:

* The root buffer sat 160 um from the ``clk`` port and saw 87 ps of arrival and 182 ps of slew from the
  port's BUFx4 driver. A BUFx16f at the port brought the root to 69 ps.
* ``ctl_clk`` reached its registers at 97 ps against 330 ps for ``clk``. Nine BUFx4 at its root,
  added while each one lowers the larger of the two corners' gaps, left ``clk`` 2.5 ps behind at the
  slow corner and 16.1 ps ahead at the fast one, because the core tree has more wire.
* The slices need their pins clocked one insertion delay ahead of the top's registers. A first try in
  run 3 joined each pin to the latest tree net that was early enough, with one buffer at the pin. The
  long stubs loaded the trunk and moved the register mean from 330 to 445 ps. Each slice now gets a
  branch of its own from the tree buffer whose input sees the clock latest while still early enough,
  with a BUFx16f every 100 um (37 to 47 ps a stage) and delay buffers beside the pin.
* Run 4's sign-off trial found 17 register clock pins at 112.8 ps of slew at the typical corner
  (limit 60 ps), all on the leaf nets that also took the SRAM clock pins (25 fF each). Each SRAM pin now
  has a twin of its leaf buffer, fed from the same net. The worst clock pin slew at global route fell
  from 164 ps to 39 ps at the slow corner, and sign-off read 28.2 ps.

::

    [INFO FLW-0942] Buffer at the clk port: the root buffer sees the clock at 68.8 ps (slow)
    [INFO FLW-0940] clk ahead of ctl_clk by 2.5 ps (slow) and 16.1 ps (fast) in mean register arrival, with 9 root buffers on ctl_clk
    [INFO FLW-0941] Slice u_slice_3 at slow: pin 199.1 ps + own insertion 162.4 ps = 361.5 ps against a register mean of 333.3 ps (4 branch and 0 delay buffers from clk_port_buffer)

.. list-table:: Slice registers against the top's mean register arrival, run 6 (flow estimate)
   :header-rows: 1

   * - Slice
     - Slow corner
     - Fast corner
     - Branch and delay buffers
   * - ``u_slice_0``
     - 314.2 against 317.6 ps
     - 192.1 against 199.6 ps
     - 2 and 3
   * - ``u_slice_1``
     - 312.0 against 323.2 ps
     - 195.0 against 202.3 ps
     - 3 and 1
   * - ``u_slice_2``
     - 325.4 against 328.4 ps
     - 208.1 against 204.9 ps
     - 4 and 0
   * - ``u_slice_3``
     - 361.5 against 333.3 ps
     - 236.3 against 207.2 ps
     - 4 and 0

Slice 3 comes out 28 ps late. Its pin is 300 um from the port, and that much wire takes about 150 ps
at the slow corner, more than the 171 ps it may take.

Repair and margins
------------------

The flow leaves ``scan_en`` free so that the shift paths get their hold repair. At the functional
period its 10,000 loads then failed setup (2,164 endpoints, -220.8 ps at ``packer/hold_data[32]/SE``),
and the repair buffered the enable tree until sign-off found 96 pins over the slew limit. The flow's
reading of the functional constraints now has ``set_false_path -setup -from scan_en``; sign-off never
reads that branch, and the shift mode times the enable at 10 ns. The same trial read a fakeregfile
write pin 0.8 ps under zero hold at the fast corner where the flow had kept 8 ps, so the hold margin was
raised to 15 ps (1,084 hold buffers in run 5's tree step, 2,199 in run 6's). The slew and capacitance
margins were raised from 10% to 25% after thirty request crossbar nets to the slices came out up to
0.42 ns against 0.32 ns.

Detailed routing
----------------

Both full routes converged on M2 to M7 in about 40 minutes with 6 threads and 19 GB:

::

    run 4: 18564, 2465, 1721, 51, 11, 10, 10, 0 violations
    run 6: 18811, 2526, 1586, 44, 2, 2, 0 violations

The GDS merge reads the standard cells and vias from the kit and again from the slice's GDS, which drew
121 cells twice, so LVS and DRC found ``gather_slice is not drawn as in its library``.
``flow/gather_engine/gds_dedupe.py`` gives each doubled cell the slice's single copy back after the
merge. LVS then passed all seven items.

Sign-off of run 6
-----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +59.5
     - +19.1
   * - func
     - TT
     - +222.8
     - +12.1
   * - func
     - FF
     - +285.9
     - +5.6
   * - shift
     - SS
     - +1,009.0
     - +19.1
   * - shift
     - FF
     - +1,054.5
     - +5.6

Run 6 placed 45,410 standard cells (6,122 um\ :sup:`2`), of which 52.0% are RVT, 48.0% LVT and 2
SLVT, with no banned cell (``make vt-final-gather_engine``). The whole run passed slack, clocks (clock pin slew 28.2 ps, port skew 24.7 ps), routing (0 router
violations), placement, macros, grid, power, crossings, levels and 11 other checks. The top's power of
148.8 mW holds 131.1 mW of macros, in which each slice counts with the 23.5 mW of its own sign-off
run. Flat timing of both levels in sta (``make flat-timing``) gave +47.8 ps setup and +19.1 ps hold at
the slow corner and +293.6 ps and +5.6 ps at the fast one, with every loaded net annotated. The script
stops on a missing SPEF and on one it cannot read, which was tried on a copy of the outputs.

.. list-table:: Runs of the top
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Result
   * - 3
     - clock tree (development)
     - +99.3 (placement)
     -
     - 34 on the global placement, 0 legalized
     -
     - slice taps loaded the trunk
   * - 4
     - detailed route
     - +14.2 (global route)
     - +8.0 (global route)
     - 0
     - 0
     - trial sign-off: TT clock slew 112.8 ps, 96 slew pins, hold -0.8 ps
   * - 5
     - clock tree, stopped
     -
     -
     -
     -
     - ``scan_en`` setup left out of the repair
   * - 6
     - GDS, whole sign-off run (FAIL)
     - +59.5 (SS)
     - +5.6 (FF)
     - 0
     - 0
     - listed below

What failed or was not run
--------------------------

A first whole run of run 6 failed structure, LVS and DRC as well. Structure (four constant AXI4-Lite
response bits and 37 unread inputs) passed once they were listed under ``[[allow]]``. The doubled cells
of the GDS merge had also drawn 8 markers of M6.AUX.3 (M6 may not bend) at the south edge of
``u_slice_0``, and after the GDS fix LVS and DRC both passed. The second whole run (23 checks passed)
failed mutants (24 of 30, listed with the bench's survivors) and these, each with a row in
``signoff/pending``:

* electrical: 7 pins over 0.32 ns at the slow corner, worst 0.392 ns on a request crossbar net that
  runs 239 um to all four slices;
* ir: 3.53% on VDD and 4.33% on VSS against 2%, at the reorder buffer macros, with the bumps in
  50 um rows (a first plan without VSS bumps on the north row read 4.87%);
* equiv: the eight slice ``scan_in`` pins that the scan stitching rewires, which ``[[inserted]]``
  can't name;
* rtl and gatesim: register mismatches in ``reorder.combiner.slot_data`` and an assertion in the slice's
  request queue from random start states, neither diagnosed here.

No ECO was run for the slew and IR misses.
