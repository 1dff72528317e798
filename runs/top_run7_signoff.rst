Top run 7: power grid, comparison with the RTL and sign-off
==========================================================

Run 7 rebuilt ``gather_engine`` from synthesis with three changes that the whole sign-off of run 6
called for (``runs/top_route_and_signoff.rst``). Floorplan, macros, pins and clock scripts were the
same as in run 6, and so were the slice views. The flow ran at 6 threads, from synthesis to GDS in
about 80 minutes, 38 of them in detailed routing.

.. image:: gather_engine_final.png

The picture leaves out M8, M9 and their vias, which cover the whole top in this run.

Power grid
----------

Run 6 dropped 3.53% on VDD and 4.33% on VSS at the reorder buffer macros, against the top's 2%.
The cell drops around them were 11 to 13 mV and those of the slices up to 25 mV, so the whole upper
grid was short, not the macros' own grid. Sign-off gives M7 to M9 about 0.4 ohm a square, and the
1.6 um straps every 17.28 um left each rail 9% of M8 and of M9. Current from one bump then had to
spread about 25 um through thin straps.

M8 and M9 carry no signals, so their straps were made 2 um wide (the kit's widest on M8) and 1 um
apart, one of each rail every 6 um. A trial on run 6's clock-tree database, with the grid built again
by the same script and each bump feeding every strap of its rail that it covers, read 1.35% and
1.43%. The feed points in ``signoff/gather_engine.toml`` are now written by ``scripts/bump_sources``
from the bump rule and the strap positions (144 points a rail).

Comparison with the RTL
-----------------------

The rtl check of run 6 had reported 1,900 registers, mostly ``reorder.combiner.slot_data``. The flow's
synthesis had inferred memories from the combiner's slot arrays and widened them into two words of
512 bits, so the slots' registers were named ``slot_data[0][0..511]`` and ``slot_data[1][0..511]``,
while sign-off's reading of the RTL names eight words of 128. Pairing by name then matched registers
of different slots. Synthesis now reads the RTL with ``--no-implicit-memories``, which also took it
from 18 minutes to one (43,463 cells, 123 fewer).

On run 7 one point was left::

    fail macros: 1 of 1518 macro inputs differ from the RTL: level_queue[1].ranges.memory/we_in

In the offset builder, ``queue_write[1]`` and ``queue_enable[1]`` had the same next state, and
synthesis had merged them into one flip-flop. Listing them under ``[[retimed]]`` did not clear it. The
RTL now takes the queue's enable from its write register, which is the logic the layout already holds,
and the check passes on run 7's layout without a rebuild (27,528 compare points, 96 resting on
20,000 random cycles). The slices' ``scan_in`` pins, which the scan stitching moves, are held at 0 in
the functional comparison, since a slice reads them only with ``scan_en`` high. equiv then passed as
well, and the ``tool:`` row for it was withdrawn.

Slew and gate-level simulation
------------------------------

The slew margin of the routing repair went from 25% to 40%. The seven pins over 0.32 ns at the slow
corner in run 6 (worst 0.392 ns) were gone, with the worst at 0.306 ns. A scripted ECO that resizes
the drivers (``make eco-gather_engine``, ``flow/gather_engine/eco.tcl``) had cleared them on a copy of
run 6 as well (19 drivers, worst 0.286 ns, setup and hold within 0.6 ps of before), and run 7 did not
need it.

The gate-level runs had failed from random start states because an assertion in the slice's request
queue judged the queue before its first reset. The assertions now wait for a reset, and every
gate-level run passes on both netlists.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Setup, func SS / TT / FF (ps)
     - +59.5 / +222.8 / +285.9
     - +71.1 / +239.2 / +304.3
   * - Hold, SS / TT / FF (ps)
     - +19.1 / +12.1 / +5.6
     - +3.5 / +8.1 / +6.3
   * - IR drop, VDD / VSS
     - 3.53% / 4.33%
     - 1.47% / 1.61%
   * - Worst slew at SS (ns)
     - 0.392 (7 pins over)
     - 0.306
   * - Cells placed, utilization
     - 45,410, 57.5%
     - 45,660, 57.7%
   * - Vt mix (RVT / LVT / SLVT)
     - 52.0% / 48.0% / 2 cells
     - 53.6% / 46.4% / 2 cells
   * - Power (TT, workload)
     - 148.8 mW
     - 148.9 mW
   * - Overflow, router, DRC
     - 0, 0, 0
     - 0, 0, 0

The hold figures are sign-off's worst over both modes. The slow corner's +3.5 ps is on the input
path from ``fill_data[21]`` to ``fill/beat_data[21]``, the fast corner's +6.3 ps on a combiner write
into a reorder buffer macro. Port skew at the port registers was 27.6 ps at SS (limit 55.6), and
clock slew 24.7 ps at TT (limit 60).

Flat timing and sign-off
------------------------

Flat timing of both levels in sta (``make flat-timing``, both final netlists and every slice copy's
SPEF) gave +60.6 ps setup and +10.1 ps hold at the slow corner and +310.4 ps and +6.3 ps at the fast
one. The Vt report of the final netlist found 0 banned cells and 2 SLVT cells. The scan shift simulation
through the top and the four slices (``make scan-gather_engine``, Icarus, about 100 minutes) passed
every chain::

    top         gather_engine, 9 chains, 16627 scan flops, 16883 shift cycles
    chain 0     scan_in[0] -> scan_out[0]: 211 flops, inverted
    chain 1     scan_in[1] -> scan_out[1]: 2051 flops, inverted
    chain 2     scan_in[2] -> scan_out[2]: 2053 flops, inverted
    PASS

The first whole sign-off run on run 7's layout passed every check except mutants and levels, which
asked for the slice's run again because the RTL had changed. After the slice's whole run passed
again (SIGNOFF PASS, 27 checks), the top's whole run gave::

    SIGNOFF OPEN gather_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Mutants stay open at 24 of 30 with their row in ``signoff/pending``. Its figures are in
``runs/signoff.csv``.
