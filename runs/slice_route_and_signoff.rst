Slice: routing, bank clock ECO and sign-off
===========================================

Run 6 of ``gather_slice`` took the settings of run 5 (placement density 0.50, one site of padding) from
synthesis to GDS. The clock tree step repaired 441 hold endpoints with 560 buffers, and global routing
had no overflow:

::

    [INFO RSZ-0032] Inserted 560 hold buffers.
    Total           575646        124244           21.58%             0 /  0 /  0
    [INFO FLW-0009] Clock clk slack 49.188

Detailed routing converged in seven iterations and 73 minutes on 8 threads:

::

    [INFO DRT-0199]   Number of violations = 5010.
    [INFO DRT-0199]   Number of violations = 1180.
    [INFO DRT-0199]   Number of violations = 812.
    [INFO DRT-0199]   Number of violations = 27.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

Clock slew at the offset bank
-----------------------------

The first whole sign-off run, on the flow's ``6_final`` database, failed only the clock check (and
``record``, which had no figures yet):

::

    FAIL  clocks       8 of 10 items passed, 127 s
            fail slew/func/TT: 73.417 ps (at most 60), offset_lane/input_index[7]$_DFF_P_/CLK; 4 of 2133 pins over

All four pins were on ``clknet_leaf_12_clk_regs``, the register leaf that the flow had joined the
offset bank's clock pin to after the tree. The bank pin alone is 25 fF, so that leaf driver
(BUFx12f) carried 40 fF across 12 um. The same load clocked the bank 27.5 ps after the leaf driver at
the fast corner and left the bank write pins with the worst hold of the block, +0.6 ps on
``offset_bank/memory/wd_in[51]``. The other two banks sat on leaves of the same kind, at 59 and 53 ps
of slew at the slow corner.

The fix is a scripted ECO on the routed database (``make eco-gather_slice``, ``flow/gather_slice/eco.tcl``),
written as the flow variant ``eco``. It puts one BUFx12f beside each bank clock pin, fed from the leaf
that fed the pin, and routes the six touched nets again. The buffers clock the banks 3 to 15 ps later
at TT (the validity bank most), so hold at the fast corner fell to -8.6 ps on
``validity_bank/memory/wd_in[16]``. A second round
repairs hold to the flow's 8 ps margin against freshly extracted parasitics: 46 endpoints, 47 buffers,
94 nets routed again. Other cells keep their places, and both rounds route to zero violations.

The first version of the script extracted parasitics in its own session before writing the database.
``extract_parasitics`` drops the router's patches, and sign-off then found 7,786 router markers (5,116
of them ``Min_Area`` on M2) and 5,852 DRC markers (5,088 of ``V1.M2.EN.2``). The extraction now runs in
a separate session on a copy of each round's database.

Supply sources
--------------

Fed over all of its M6 supply pins, the slice dropped 0.22%, which says little about the real grid.
The top's M7 straps (8.64 um pitch) cross every M6 strap of the slice and are its only feed, so
``signoff/gather_slice.toml`` gives those crossings for the westmost copy as ``power.sources``, 180
points a net. The drop is 0.35% (2.43 mV) on both VDD and VSS, against the slice's 1% share.

Results
-------

Sign-off figures, setup at SS and hold at FF (the flow's own estimates at global route).

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS (ps)
     - Hold (ps)
     - Worst TT clock slew (ps)
     - Router / DRC markers
     - Placed cells
     - Cell area (um2)
     - IR drop
     - Verdict
   * - run 6, global route
     - +49.2
     - +8.1
     -
     -
     -
     -
     -
     -
   * - run 6, ``base/6_final``
     - +56.3
     - +0.6
     - 73.4
     - 0 / 0
     - 6,834
     - 1,260.2
     - 0.22% (pins)
     - FAIL (clocks)
   * - ECO, patches lost
     - +57.7
     - +7.7
     - 24.1
     - 7,786 / 5,852
     - 6,884
     - 1,265.8
     - 0.35%
     - FAIL (routing, drc)
   * - ECO, ``eco/6_final``
     - +57.7
     - +7.7
     - 24.1
     - 0 / 0
     - 6,884
     - 1,265.8
     - 0.35%
     - PASS

The last run, ``signoff run signoff/gather_slice.toml --out build/signoff/gather_slice --record``, gave
``SIGNOFF PASS gather_slice: 27 passed``. Hold at TT is +15.3 ps and at SS +28.1 ps, power is 23.5 mW
(21.7 mW of it the banks), and utilization 59.8%. The scan shift simulation of ``eco/6_final.v``
passed on both chains (1,066 and 1,067 flops), and the Vt report counts 6,884 cells, 40.3% RVT, 59.7%
LVT, no SLVT and no banned cell.

What was not checked
--------------------

The bank timing rests on typical-only SRAM views with a 10% derate, and their power on the
specification's figures, so bank slacks, power and IR drop are estimates. The DRC deck ran on 36 of
the 72 windows of the die. The supply points are those of the westmost copy only, and the
flat timing across the hierarchy, where hold inside a block reads a few picoseconds worse, waits for
the top's routed database.
