Integration notes
=================

The gather engine is one hard block of a query pipeline, 326.16 by 189.00 um with a notch in its
northeast corner for the decompressor. It holds four copies of the hardened gather slice and 17 SRAM
macros, runs on a 900 MHz core clock and a 450 MHz control clock, and routes its signals on M1 to M7.
These notes are for the team that places it. *Gather engine interface* gives the behaviour at the
ports, and *Gather engine specification* the design behind it.

The clock, timing, IR drop and power figures come from release 1.3's clean build, both levels after
their ECO stage and signed off (see the run record of release 1.3, second top layout). Clock and
timing figures are from flat timing on those two layouts (``make flat-timing``, both netlists and
each slice copy's SPEF in one sta session a corner), and power and IR drop from the sign-off runs of
the same two layouts. Where a passage names release 1.1 or 1.2, its figure is that release's.

Neighbours
----------

The filter stage drives the selection stream, the decompressor drives the fill port, and the column
writer takes both output streams. Each of them must follow three rules that the engine cannot check.

* The filter stage marks the last job on each chunk with ``sel_tuser`` on that job's ``sel_tlast``
  beat. Until such a job ends the chunk stays loaded and the fill port stays closed. From release 1.2
  software can recover a chunk whose last job was not marked (see `Releasing a chunk`_).
* The decompressor sends a whole chunk as one burst ending with ``fill_last``, in ascending order and
  in whole bank words. A chunk can be loaded one array at a time only if ``fill_last`` is held back
  to the last beat of the last array.
* The column writer accepts each output stream without waiting for progress on the other. A writer
  that takes the whole last-level offsets packet before it raises ``val_tready``, or the whole value
  packet before it raises ``off_tready``, deadlocks the engine once its reorder buffer is full.

The last rule is case S4 of *Design review*. The engine does not buffer a whole batch to lift it, so
the writer must keep it. The testbench holds each stream off for 2,000 cycles while the other runs
(``+test=backpressure``), and that run passes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
     - Clock pins
   * - ``clk``
     - 1.111 ns
     - the slices, the SRAMs and all top logic but the AXI4-Lite slave
     - 9,177 top registers, 2,145 in each slice, 17 SRAMs (spare flip-flops included)
   * - ``ctl_clk``
     - 2.222 ns
     - ``control_registers`` and the AXI4-Lite slave
     - 213 registers

``ctl_clk`` must be ``clk`` divided by two from the same source, with each of its rising edges on a
rising edge of ``clk`` at the engine's pins. The engine creates both clocks on their ports with no
latency and times them as one synchronous pair, so a transfer between them is an ordinary path of one
``clk`` period with no synchronizer. A ``ctl_clk`` that is generated elsewhere or arrives shifted in
phase is not supported.

Inside the engine the two trees are balanced at the registers. ``ctl_clk`` has the shallower tree, and
buffers at its root bring its mean register arrival to within 3.5 ps of that of the top's ``clk``
registers at the slow corner and 17.0 ps at the fast one. The transfers between the two clocks keep this slack in the flat
run::

    FLAT slow crossing clk to ctl_clk setup 701.7 ps hold 66.7 ps
    FLAT slow crossing ctl_clk to clk setup 445.6 ps hold 97.3 ps
    FLAT fast crossing clk to ctl_clk setup 870.0 ps hold 46.8 ps
    FLAT fast crossing ctl_clk to clk setup 772.9 ps hold 28.2 ps

A phase error between the two pins shifts all of these transfers by its size. A ``ctl_clk`` that
comes late takes from the hold slack of the transfers from ``clk`` (46.8 ps at the fast corner), and
one that comes early from the transfers into ``clk`` (28.2 ps). These are margins of the routed layout
and not an allowance, since the engine was signed off with both clocks in phase.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing reports the clock arrival at each register and SRAM clock pin, grouped by level. A pin's
arrival is counted from the clock port, midway between its early and late arrival under the 5% OCV
derate, and the skew of a group is its latest arrival less its earliest. The ``all`` group holds the
registers of both levels and ``srams_slices`` the twelve banks of the four slices. Figures are in ns::

    FLAT slow latency clk top min 0.2791 max 0.3454 mean 0.3113 skew 0.0662 pins 9177
    FLAT slow latency clk u_slice_0 min 0.3007 max 0.3378 mean 0.3173 skew 0.0371 pins 2145
    FLAT slow latency clk u_slice_1 min 0.2949 max 0.3320 mean 0.3115 skew 0.0371 pins 2145
    FLAT slow latency clk u_slice_2 min 0.3120 max 0.3493 mean 0.3288 skew 0.0373 pins 2145
    FLAT slow latency clk u_slice_3 min 0.3266 max 0.3639 mean 0.3433 skew 0.0373 pins 2145
    FLAT slow latency clk all min 0.2791 max 0.3639 mean 0.3180 skew 0.0848 pins 17757
    FLAT slow latency clk srams_top min 0.3094 max 0.3270 mean 0.3151 skew 0.0176 pins 5
    FLAT slow latency clk srams_slices min 0.3337 max 0.3782 mean 0.3546 skew 0.0445 pins 12
    FLAT slow latency ctl_clk top min 0.3042 max 0.3158 mean 0.3078 skew 0.0116 pins 213
    FLAT fast latency clk top min 0.1767 max 0.2298 mean 0.1973 skew 0.0531 pins 9177
    FLAT fast latency clk u_slice_0 min 0.1793 max 0.2062 mean 0.1890 skew 0.0269 pins 2145
    FLAT fast latency clk u_slice_1 min 0.1817 max 0.2086 mean 0.1914 skew 0.0269 pins 2145
    FLAT fast latency clk u_slice_2 min 0.2015 max 0.2285 mean 0.2113 skew 0.0270 pins 2145
    FLAT fast latency clk u_slice_3 min 0.2149 max 0.2419 mean 0.2247 skew 0.0270 pins 2145
    FLAT fast latency clk all min 0.1767 max 0.2419 mean 0.2006 skew 0.0652 pins 17757
    FLAT fast latency clk srams_top min 0.1955 max 0.2120 mean 0.2007 skew 0.0165 pins 5
    FLAT fast latency clk srams_slices min 0.2015 max 0.2517 mean 0.2253 skew 0.0503 pins 12
    FLAT fast latency ctl_clk top min 0.1781 max 0.1856 mean 0.1803 skew 0.0076 pins 213

The port budgets count from the mean arrival at the top's registers, which is 311.3 ps after the
``clk`` pin at the slow corner and 197.3 ps at the fast one (307.8 ps and 180.3 ps for ``ctl_clk``).
A neighbour's register that is clocked at that moment sees the budgets as the specification gives
them, so the chip's tree should treat the engine's two clock pins as sinks with these insertion
delays.

Each slice clocks its registers through its own tree, with 37.1 to 37.3 ps of skew (26.9 to 27.0 ps
at the fast corner) in the four copies. The top gives each slice a separate branch, meant to bring
the slice's registers near the top's mean. At the slow corner the slices' means lie from 0.2 ps
(slice 1) to 17.5 ps (slice 2) after the top's, and slice 3, under the notch, 32.0 ps after it: its
branch starts at the clock port's buffer on the west edge and crosses the die to its pin. The top's
own registers spread over 66.2 ps at the slow corner (53.1 ps at the fast one), while the port
registers stay within 28.0 ps of the mean (sign-off's port skew, 26.2 ps at the fast corner). The
skew across both levels is 84.8 ps at the slow corner and 65.2 ps at the fast one. At both levels each SRAM clock pin has a buffer
to itself beside it.
Flat timing includes all of this and passes at both corners::

    FLAT slow setup WNS 14.1 ps TNS 0.0 ps, hold WNS 15.1 ps TNS 0.0 ps
    FLAT fast setup WNS 306.4 ps TNS 0.0 ps, hold WNS 2.5 ps TNS 0.0 ps

Resets
------

Both resets are asynchronous and active low, and each is released through a two-stage synchronizer on
its clock. Both clocks must run while either reset is asserted. The resets need no order: either
can be asserted and released alone, or both together, at any time. Inside the engine the path from
each reset pin to its synchronizer is held to one ``clk`` period.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - Reset
     - Minimum assertion
     - Ports held closed
     - A reset of this domain alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``sel_tready``, ``fill_ready``, ``off_tvalid`` and ``val_tvalid`` are 0 from the first ``clk``
       cycle of the reset until at most six ``clk`` cycles after ``rst_n`` rises
     - discards every job and waiting selection beat, returns the chunk state to Empty and clears the
       error bits, ``RELEASED`` and the counters. The banks keep their contents but are not read until a
       new fill ends. The control registers keep their values.
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles
     - the AXI4-Lite ready and valid outputs are 0 from the first ``ctl_clk`` cycle of the reset until
       at most four ``ctl_clk`` cycles after ``ctl_rst_n`` rises
     - returns every register to its reset value, so ``ENABLE`` is 0. A running job completes with the
       configuration it captured, and waiting jobs wait until ``ENABLE`` is set again. A write that has
       not been registered when the reset asserts is dropped with every ``CLEAR`` bit in it, the
       release included. The error bits, ``RELEASED`` and the counters are kept.

An AXI4-Lite transaction that is under way when the control reset asserts is dropped, and the master
must drop it too. A port accepts a transfer in its first cycle after reset. A typical start holds
both resets for at least four ``ctl_clk`` cycles, releases them, writes the level configuration over
AXI4-Lite, sets ``ENABLE``, loads a chunk and then sends jobs. *Gather engine interface* (Resets) has
the full rules.

Releasing a chunk
-----------------

Release 1.2 is revision 2 of the engine (``ID`` ``0x54474532``). It adds a release of the chunk by
software, for the case where the last job on a chunk came without ``sel_tuser``. In release 1.1 only a
core reset recovers from that, and it also drops every waiting job, the counters and the error bits.

Software releases a chunk as follows:

1. Wait until every output of the jobs on the chunk has been taken, so that ``BUSY`` reads 0. A
   release while ``BUSY`` is 1, or in the cycle in which a job starts, does nothing.
2. Write ``0x4`` to ``CLEAR`` (bit 2 alone). With bit 0 in the same write, ``RELEASED`` reads 0 even
   when the release acts.
3. Read ``STATUS`` once the write response has come. ``RELEASED`` (bit 5) at 1 means that the release
   acted. ``LOADED`` alone cannot tell, because a decompressor that was waiting starts the next chunk
   in the cycle after the release and may have finished it before the read.
4. Write ``0x1`` to ``CLEAR`` to clear ``RELEASED``. This clears the error bits as well, so read them
   first if they are needed.

If ``RELEASED`` reads 0, the chunk was not Loaded, or a job was under way or started in the cycle of the
release. A release drops whichever chunk is Loaded when it acts, so software releases, and tries again,
only while it knows that the loaded chunk is the one whose last job came without ``sel_tuser``. A chunk
that has been loaded since is not sent again, and the jobs meant for it would wait for good. Selection
beats that are already in the engine stay queued and run on the next chunk, as jobs behind a marked last
job do. *Gather engine interface* (Releasing a chunk, and Where requests meet) gives the exact cycles.

Software written for revision 1 runs on revision 2, with three differences:

.. list-table::
   :header-rows: 1

   * - Field
     - Revision 1 software sees
   * - ``ID``
     - ``0x54474532`` in place of ``0x54474531``. Software that checks the exact value must accept both.
   * - ``STATUS`` bit 5
     - 0, unless a release has acted. Software that compares the whole word against an expected value
       should mask the bit.
   * - ``CLEAR`` bit 2
     - Ignored in revision 1, a release now. Software that writes all ones, or ``0x7``, to clear
       everything releases an idle loaded chunk, so it should write ``0x3``.

Ports
-----

Each port is driven from or captured in a flip-flop near its pin. The budgets are the time that the
engine leaves outside it, counted from the mean clock arrival at its registers, as
*Gather engine specification* (Timing budgets) derives them. Pin positions are those of run 7, with
x from the west edge and y from the south edge.

.. list-table::
   :header-rows: 1
   :widths: 17 17 8 30 7 21

   * - Interface
     - Ports
     - Clock
     - Edge and position (um)
     - Layer
     - Budget outside the engine
   * - selection input
     - ``sel_*`` (148 pins)
     - ``clk``
     - west, y 124.8 to 187.9
     - M4
     - inputs 400 ps, ``sel_tready`` 550 ps
   * - AXI4-Lite slave
     - ``axil_*`` (98)
     - ``ctl_clk``
     - west, y 110.1 to 124.7
     - M4
     - 1,100 ps in and out
   * - clocks and resets
     - ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``
     - 
     - west, y 96.1 to 122.4
     - M4
     - resets asynchronous
   * - scan
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - both
     - west, y 90.7 to 124.5
     - M4
     - 30% of the period (chain 0 on ``ctl_clk``)
   * - offsets output
     - ``off_*`` (154)
     - ``clk``
     - north edge of the west arm, x 83.4 to 137.3
     - M5
     - outputs 550 ps, ``off_tready`` 400 ps
   * - values output
     - ``val_*`` (151)
     - ``clk``
     - north edge of the west arm, x 144.2 to 207.5
     - M5
     - outputs 550 ps, ``val_tready`` 400 ps
   * - chunk fill
     - ``fill_*`` (142)
     - ``clk``
     - the notch's west and south edges
     - M4, M5
     - inputs 390 ps, ``fill_ready`` 550 ps
   * - supply
     - ``VDD``, ``VSS``
     - 
     - M9 straps over the whole engine but the notch
     - M9
     - 

No pin sits on the east edge, along the slices' south edge or on the part of the north edge that the
notch takes. On the west edge the pins stay beside the arm and the channel, because slice 0 reaches
the die edge's margin further south.

The notch is 114.16 by 75.60 um, from x = 212.00 um and y = 113.40 um to the northeast corner. Nothing
of the engine lies in it, not even on M8 or M9, because placement and all routing layers are blocked
there. The fill pins face the decompressor from the notch's two inner edges, one every 0.48 um and
gathered at the notch's inner corner, so that the fill router's input flip-flops sit together:

.. list-table::
   :header-rows: 1

   * - Notch edge
     - Pins, in order from the corner, lowest bit first
     - Layer
     - Position (um)
   * - west side, x = 212.00
     - ``fill_valid``, ``fill_ready``, ``fill_last``, ``fill_addr``, ``fill_data[63:0]``
     - M4
     - y 114.5 to 151.5
   * - south side, y = 113.40
     - ``fill_data[127:64]``
     - M5
     - x 213.1 to 243.3

Power
-----

The slices carry M1 and M2 rails and M5 and M6 straps, with their supply pins on M6. The top has the
same rails and lower straps in its standard-cell area, pairs of 0.544 um M7 straps every 8.64 um that
run north to south over everything and land on the slices' M6 pins, and the upper grid on M8 and M9.
M8 (horizontal) and M9 (vertical) carry no signals, so their straps are 2 um wide and 1 um apart, one
of each rail every 6 um. The M9 straps are the engine's supply pins, VDD centred at x = 5.68 + 6k um
and VSS at x = 2.68 + 6k um, and the chip grid connects to them. They stop at the notch.

The IR analysis assumes the chip's 16 um bumps in rows 50 um apart (y = 25, 75, 125 and 175 um), VDD
at x = 25 + 50i um and VSS at x = 50 + 50i um, with none over the notch. That gives 22 VDD and 20 VSS
bumps on the engine. Each bump feeds every M9 strap of its rail that lies wholly under it, at the
bump's centre line and 6 um either side, 144 feed points a rail. ``scripts/bump_sources`` writes these
points into the ``[power]`` block of the top's sign-off configuration, so a different bump map means
running it with the new rule and repeating the IR analysis.

The 3% limit per rail is shared as 2.0% for the top and 1.0% for a slice (*Gather engine
specification*, Power). The top's analysis charges each slice with its power at the slice's
supply pins and stops there, so its figure leaves out the drop inside the slices, and the two levels'
drops add.

.. list-table:: Static IR drop at TT, 0.70 V, on the sustained workload
   :header-rows: 1

   * - Rail
     - Slice (ECO database, fed at its M6 pins)
     - Top (release 1.3 build, fed at the bumps)
     - Sum
     - Limit
   * - VDD
     - 0.38% (2.63 mV)
     - 1.47% (10.3 mV)
     - 1.85%
     - 3%
   * - VSS
     - 0.34% (2.36 mV)
     - 1.61% (11.2 mV)
     - 1.95%
     - 3%

The sum adds the worst point of each level. The top's worst points are at the reorder buffer macros,
and the slice's at the buffer of its value bank clock, so the drop at any one cell stays below the
sum. In run 7 the top's report gave at most 1.12% on VDD and 1.21% on VSS where the slices draw their
current.

Sign-off puts the engine's power at 143.4 mW at TT on the sustained workload (release 1.3 build; 151.8
mW in release 1.1, before the top's clock gates), of which 131.2 mW is in macros: the five top SRAMs
and the four slices. The breakdown below is that of run 7 (148.9 mW), whose slices and SRAMs were the
same; the clock gates of release 1.3 took about 8 mW from its top standard cells. Each slice copy
counts with the 23.5 mW of ``u_slice_0`` in the slice's sign-off run, on the same workload, and
sign-off adds the specification's per-macro SRAM power to each SRAM's Liberty power.

.. list-table:: Power at TT on the sustained workload
   :header-rows: 1

   * - Part
     - Power (mW)
   * - top standard cells, clock tree included
     - 17.8
   * - top SRAMs, Liberty power
     - 20.1
   * - top SRAMs, specification's figure (2 x 4 mW + 3 x 3 mW)
     - 17.0
   * - four slices, 23.5 each (1.8 cells, 7.7 bank Liberty power, 14.0 specification's figure)
     - 94.0
   * - engine
     - 148.9

Scan
----

The engine has nine scan chains. Chain 0 holds the ``ctl_clk`` flip-flops, and chains 1 to 8 hold
``clk`` flip-flops, each a top-level segment followed by one chain of one slice. ``scan_en`` also
drives the test enable of every clock gate. In shift mode both clocks run at 100 MHz.

Spare cells
-----------

From release 1.1 both levels carry spare cells for fixes that change metal only (specification,
`Spare cells`). A cluster holds 19 RVT cells from the approved list: two INVx2, an INVx4, a BUFx2, a
BUFx4, one each of NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1, XNOR2x1, AOI22x1, OAI22x1 and AO22x1, two
SDFHx1 scan flip-flops and three TIELOx1 tie cells. Each slice has 6 clusters (two at the request
queue, one at each lane, two spread over its logic), and the top 40 (four at the level sequencer,
three at the control registers, four at the range expander, three at the output packer and 26 spread
over its logic), none under a macro or in the notch. Every spare is named ``spare_cNN_KIND``, its tie
cells ``spare_cNN_tie_K``, and ``make handoff`` writes each level's list with every cell's place
(``LEVEL_spares.txt``, from ``scripts/spare_check``).

A metal-only fix uses them so:

- A gate: cut the input's wire to its cluster's tie cell and join the input to the new net, and join
  the open output to the new load. The tie cell keeps holding the inputs that stay unused.
- A flip-flop: its clock is already on ``clk`` (a leaf of the tree), SE on ``scan_en``, and SI and QN
  on a scan chain. Cut D from the tie and join it to the new logic, and take the new load from QN,
  which stays on its chain, so the chain and its length stay as they are. The output is QN: a fix
  that needs Q uses a spare inverter. There is no reset pin: a reset is built from a spare gate at D.
  Spare flip-flops are on ``clk`` only; a fix in the ``ctl_clk`` domain has spare gates but no spare
  flip-flop.
- The spares are dont_touch in the database, and the ECO clears that on the cells it uses. A fix
  should take spares from the nearest cluster, since the new wires are the fix's delay.

Approved cell list
------------------

The yield-approved list is part of the hand-off. ``scripts/make_cell_list`` writes it from whatever
ASAP7 kit ``$FLOW_HOME`` points at, so another installation of the kit gets its list from one
command, run at the repository root::

    FLOW_HOME=/path/to/OpenROAD-flow-scripts/flow scripts/make_cell_list build/celllist

It needs ``tclsh`` and ``zcat``, reads the four standard-cell LEFs and the slow-corner Liberty files of
``platforms/asap7``, and stops with exit 2 when a flavour's views are missing. It writes
``dont_use.txt`` (the banned cells), ``clock_cells.txt`` (the cells that may drive a clock net),
``cells.tsv`` (each cell with its kind, drive, area and status) and ``summary.txt``. On the installed
kit it finds 848 cells, 212 in each of the R, L, SL and SRAM flavours, and removes only the cells that
the approved list's rules name:

.. list-table::
   :header-rows: 1

   * - Rule
     - Cells removed
   * - every xp33 cell, in every flavour
     - 120 (30 a flavour)
   * - SLVT flip-flops
     - 17
   * - SLVT latches
     - 6
   * - SLVT clock gates
     - 10
   * - ``dont_use.txt`` in all
     - 153

The kit has no dedicated clock buffer, and its dedicated clock inverters are all x5p33 or larger, so
the rule on clock buffers and inverters below x4 is kept on the clock network. ``clock_cells.txt``
holds the 104 buffers and inverters at x4 and above (26 a flavour), and the tree builder, clock repair
and any clock ECO use only those. The list replaces the platform's default don't-use list, which
would also bar the scan flip-flops and clock gates. The flow keeps ``DFFHQx4`` and ``DFFLQx4`` out of
synthesis as well, because they have no scan twin, but that is a choice of the flow and not part of
the list.

``scripts/vt_report`` reads ``cells.tsv`` and counts banned instances (a small buffer or inverter on a
clock net counts as one) and the Vt mix of a netlist. On the final netlists it finds no banned cell at
either level:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Instances
     - RVT
     - LVT
     - SLVT
     - Banned
   * - slice, ECO database
     - 6,884
     - 40.3%
     - 59.7%
     - 0
     - 0
   * - top, run 7
     - 45,660
     - 53.6%
     - 46.4%
     - 2 cells
     - 0

Hand-off views
--------------

Chip integration receives both levels of the engine: the gather slice, which it needs for the
engine's own layout and for flat timing, and the engine, which it places eight times on the die
without its insides. ``make handoff`` collects the views of both levels after ``make signoff`` has run.
It reruns no stage of the flow and takes each level's signed-off layout as it is, with the parasitics
that sign-off extracted from it. Each level's views are written to ``build/handoff/LEVEL``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``LEVEL.gds``
     - The signed-off layout. The engine's GDS contains the four slices. The kit's SRAM macros have
       an abstract only, so their cells are empty.
   * - ``LEVEL.v``
     - Logic netlist: logic, clock and buffer cells, tie cells and macros. It is the same netlist
       that the flow and sign-off wrote from the database.
   * - ``LEVEL_physical.v``
     - Every instance of the database, with the fill, decap and tap cells, and the supply
       connections of every cell.
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Sign-off's extraction for each corner.
   * - ``LEVEL_spares.txt``
     - The spare cells by cluster: name, cell, place and placement status, from the spare check, which
       must pass for the hand-off to be written.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of functional and shift mode, as the project writes them.
   * - ``LEVEL_MODE_CORNER_resolved.sdc``
     - The same constraints as sign-off read them at each corner (SS, TT, FF), written back by its
       timing session, with every port budget resolved to a fixed value and reference pin.
   * - ``LEVEL.lef``
     - Abstract of the routed level.
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - Timing model at each corner (estimates, see below).
   * - ``MANIFEST``
     - Size and SHA-1 of every file, the commit, the layout and the sign-off run with its verdict.

The tie cells stay in the logic netlist because they drive nets. Without them the constant inputs
of the macros and registers would be left floating.

Sign-off extracts each level once, with the kit's single set of extraction rules, so its three SPEF
files have the same content. The SDC files call ``at_mean_arrival`` to set the port budgets against
the mean clock arrival at the registers. The procedure comes from the sign-off command's SDC helper,
which the files source from ``SIGNOFF_SDC_HELPER``, so that helper must be present when they are read.
The resolved files need no helper and can be read by any SDC reader.

The corners are named as in sign-off:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Model
     - SPEF
     - Standard-cell libraries
   * - slow
     - SS
     - ASAP7 SS NLDM, LVT, RVT and SLVT
   * - fast
     - FF
     - ASAP7 FF NLDM, LVT, RVT and SLVT
   * - typical
     - TT
     - ASAP7 TT NLDM, LVT, RVT and SLVT

The slice's abstract and models are the ones that ``make views-gather_slice`` wrote from its ECO
database and that the engine was built and signed off with. They are copied, not rebuilt.

The engine's abstract is written from the routed top with every occupied layer blocked, as for the
slice. In the engine's database the notch for the decompressor is kept clear by obstructions on
every layer, and a plain abstract would block it as well. The hand-off takes those obstructions out before the
abstract is written and cut the notch (212.004 to 326.16 um in x, 113.4 to 189.0 um in y) out of
the blockages, so that the decompressor can be placed in it. The fill pins (M4 and M5) end on the
notch's west and south edges and are reached from inside it. The supply pins are the M9 straps, and
the abstract allows mirroring in x and y.

Each of the engine's timing models is written in an OpenROAD session of its own, with only that
corner's libraries loaded: the standard cells, the slice's model at the same corner and the kit's
views of ``fakeram_256x64`` and ``fakeregfile_64x64``. With several corners loaded, the fast model
would get the slow corner's clock-to-output and hide hold misses at the chip level. The session
reads the routed database, sign-off's SPEF of the corner and the functional constraints. Two lines
are taken out of these constraints. The ``set_driving_cell`` is removed, because the model writer
would count the clock port's driver into every arc. The setup exception on ``scan_en``, which only
the flow's own sessions use, is also removed, so that the model keeps the setup arc that shift mode
is timed with. The clocks are propagated, so the models contain the engine's clock insertion delay.

Note that ``scan_en`` reaches the slices late. In the models of the release 1.1 build (the largest
value of each table) its setup time to ``clk`` is 3.58 ns at the slow corner, 2.59 ns at typical and
2.05 ns at fast (0.43, 0.30 and 0.24 ns to ``ctl_clk``). The 10 ns shift period covers this, but
``scan_en`` cannot be switched at the functional clock rate.

Every Liberty file of both levels is an estimate. The kit has typical views only for its SRAM macros
(``fakeram_256x128``, ``fakeram_256x64`` and ``fakeram7_256x32`` in the slice, ``fakeram_256x64`` and
``fakeregfile_64x64`` in the top), and the same typical view is used at the slow and fast corners.
The manifest of each level says so in its header.

Before anything is written, ``make handoff`` checks that every input is present and that the GDS
and database of each level, and the slice's views, are exactly the files that sign-off judged (their
SHA-256 must be among the inputs of the sign-off report). It then checks that the logic netlist
written from the database is the signed-off netlist, and that every model of the engine has its
setup arc on ``scan_en``. A level's folder is first built as ``LEVEL.partial`` and only renamed when
every step has passed, and an earlier folder is removed at the start, so a failed run leaves no
``build/handoff/LEVEL``. The layout and sign-off folders are set by ``SLICE_HANDOFF_RESULTS``,
``ENGINE_HANDOFF_RESULTS``, ``SLICE_HANDOFF_SIGNOFF`` and ``ENGINE_HANDOFF_SIGNOFF``. By default
they name the ECO databases of both levels, which are the ones that sign-off judges.

Estimates and what was not run
------------------------------

The kit's SRAM Liberty views are typical only. The slow and fast timing of each SRAM arc is therefore
the typical one with a 10% derate in place of 5%, so slack on SRAM paths, hold at the SRAM pins and
the SRAMs' share of the power are estimates. Each slice copy's power is that of ``u_slice_0``, so the IR
drop of the other three copies rests on its activity.

These were not run: flat timing in shift mode and at the typical corner, crosstalk, dynamic IR drop,
current density (sign-off writes the currents but does not judge them), an IR analysis of both levels
in one grid, and any timing with the chip's clock source, whose jitter and source latency the
engine covers only with its 35 ps setup and 8 ps hold uncertainty.
