Gather engine specification
===========================

The gather engine is the nested-list take and gather stage of one query pipeline of the accelerator.
It holds one column chunk in SRAM, takes a selection of parent rows, walks up to four list levels, and
sends the gathered list offsets and leaf values to the column writer. It runs at 900 MHz on ASAP7
with the yield-approved cell list. The engine is built as four copies of a hardened partition, the
gather slice, which holds the chunk, and a top level that walks the levels and puts the answers back
in order.

What is seen at the ports and registers is specified in the interface document. This document
describes how the engine does it, and derives the sizes and margins of the implementation.

Operation
---------

A job arrives on the selection stream as four row indexes a beat. The beats enter an input FIFO of
two beats, and the level sequencer starts the job once the chunk is loaded and ``ENABLE`` is set,
capturing the configuration registers. It cuts the job into batches of up to 256 rows and runs each
batch level by level.

At level 0 the offset builder reads ``off_0[r]`` and ``off_0[r+1]`` for each row through the offset
lane and clamps them. It writes the row's child range into level queue 0 together with the row's
output offset and validity bit, because the level 0 packet can only start once ``off_tdest[2]`` is
known, that is, once the sequencer has seen whether the batch ends the job. When the batch's rows
have all been read, the builder reads queue 0 back, one entry a cycle, and sends the level 0 packet
to the output packer. With a single level the same read-back also hands the leaf ranges to the range
FIFO. Level 1 starts after the read-back.

Each further level reads the ranges of the previous level from one queue and reads the offsets of
each range in conflict-free groups of up to four, one offset per slice. The lengths are prefix-summed
into output offsets against a running base that each level keeps across the batches of a job, and
the output offsets go to the packer as they are made. The child ranges go into the other queue. The
two queues are single-port 256x64 macros used ping-pong, so each queue sees one access a cycle.

.. list-table:: Level queue entry
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - child range start
   * - 25:13
     - child range end
   * - 57:26
     - output offset, used at level 0 only
   * - 58
     - validity bit, used at level 0 only

The last offset level does not write a queue. Its child ranges go through a small range FIFO straight
to the range expander, which turns them into leaf requests, four consecutive leaves a cycle, so the
last level's offsets and the leaf values are read in one pass. The request crossbar sends each leaf
request to slice ``index mod 4``, where it waits in the slice's request queue for the value bank. The
answers come back out of order through the response crossbar to the reorder buffer, which combines
them into rows of four values and releases the rows in order to the output packer.

Because offsets only grow, the children of one contiguous range form one contiguous range, so every
level carries exactly one range per selected row. Malformed offsets are clamped so that this stays
true, as the interface document gives.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Clock
     - Function
   * - ``control_registers``
     - ``ctl_clk``
     - AXI4-Lite slave, configuration registers, reads of the status bits and counters
   * - ``level_sequencer``
     - ``clk``
     - input FIFO, job start and end, batches, level order, queue ping-pong, chunk release, error bits and
       counters
   * - ``offset_builder``
     - ``clk``
     - clamping, lengths, prefix sums with the running base, child ranges into a level queue or the
       range FIFO
   * - ``range_expander``
     - ``clk``
     - ranges into offset-lane groups and value-lane requests, reorder row allocation
   * - ``request_crossbar``
     - ``clk``
     - routes requests to slice ``index mod 4`` and counts each slice's queue credits
   * - ``gather_slice``
     - ``clk``
     - the partition: request queue and arbiter, offset, value and validity banks, fill writes, responses
   * - ``response_crossbar``
     - ``clk``
     - carries slice responses to the offset builder and the reorder buffer
   * - ``reorder_buffer``
     - ``clk``
     - combiner of open rows, 64 rows of 192 bits in three 64x64 macros, in-order read
   * - ``output_packer``
     - ``clk``
     - the offsets and values streams
   * - ``fill_router``
     - ``clk``
     - fill port, chunk state, release by ``CLEAR`` bit 2 and ``RELEASED``, broadcast of fill beats to
       the slices

SRAMs, clock gates and reset synchronizers are used only through the wrappers ``sram_256x128``,
``sram_256x64``, ``sram_256x32``, ``regfile_64x64``, ``clock_gate`` and ``reset_synchronizer``.
Sizes shared between the levels are constants of ``gather_pkg``, because the slice is placed with no
parameter override.

Request and response lanes
--------------------------

Every slice has two read lanes. The offset lane has a fixed latency and no queue: the expander issues
at most one offset per slice per cycle, so the answers return in order and aligned, and the offset
builder needs no reorder storage. The value lane carries up to four requests a cycle into the slice's
request queue, and the slice's arbiter grants the value bank one request every cycle while one is
waiting. Each value request carries its reorder row tag (6 bits) and its lane in the row (2 bits), so
the slice may serve its queue in any order. The request crossbar counts the free queue entries of
each slice, starting at ``REQUEST_QUEUE_DEPTH`` (48). The expander's decision and its register can
hold requests that the count does not show yet. A group of four leaves spans at most two ranges, and
the leaves of one range in a group fall in four different slices, so each of the two stages holds at
most two requests for one slice, four in all. The expander therefore issues value requests only while
every slice has at least 4 credits, and a slice's queue can fill to exactly its depth. The reserve
was 8 at first, sized for four requests a slice in each stage, and the top four entries of every
queue were then never used (``+test=hotspot`` peaked at 44). With the reserve of 4, ``make
queue-fill`` counts the occupancy at the slice ports in that run and reads a peak of 48 on every
slice, never more, with 286 to 298 cycles held at the reserve (commit ``6f98646``).

The offset lane has priority on the validity bank. Each lane keeps the last validity word that it read
(32 bits, that is 32 consecutive local elements), so the lanes meet on the validity bank about once
every 32 elements of a contiguous range, and the value lane then waits one cycle.

A value request reaches the reorder combiner six edges after the expander's register without conflict,
within the sheet's seven:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - request crossbar register in the channel
   * - 2
     - slice input register
   * - 3
     - value bank (the arbiter drives the macro address directly, with a bypass when the queue is empty)
   * - 4
     - slice response register
   * - 5
     - response crossbar register in the channel
   * - 6
     - reorder combiner

The arbiter-to-macro path is the slice's longest path, with the hold buffers that the macro pins need,
and has its own budget (see `Timing budgets`_).

Reorder rows
------------

Each value request carries the tag of its output row, which is also the row's address in the 64-row
reorder macros. While a row is open it lives in combiner slot ``tag mod C``, where ``C`` is
``COMBINER_ROWS`` (16). The combiner writes a row to the macros once the expander has closed it and
every lane that was requested has answered, oldest first, and the slot is then free again. The
expander opens a new row only while the row's slot is free and fewer than 62 of the 64 macro rows are
in use. The limit is 62 and not 64 because two opens can be on their way past the count, the one in
the expander's register and the one being decided. For example, tag 21 opens in slot 5 only after tag
5 has been written, and after tag 63 the tags wrap, so tag 0 opens again only after row 0 has been
read. The rows are read in tag order while the output packer's row FIFO has room.

``C`` sets how far the slices may drift apart before the expander stalls, and it bounds the value
requests in flight at 4 ``C``. With ``C`` = 16 up to 64 can be outstanding, more than the 48 entries of
one slice's request queue, so when the leaves of many rows fall in one slice its queue fills and the
credit reserve stops the expander (``+test=hotspot``). With ``C`` = 8 at most 32 were outstanding,
entries 33 to 48 of every queue could never be used, and the reserve never acted, so ``C`` is 16 and
the queue depth stays 48. The workload run (``+test=workload`` in ``signoff run
signoff/gather_engine.toml --only lock,design,bench``) gives 3.813 leaves a cycle at ``C`` = 16 on
commit ``4f973d1``, against 3.766 at 8. The combiner synthesizes to 16,366 cells at 16 rows
(``make synth-gather_engine`` on the same commit), against 8,178 at 8.

Chunk release
-------------

The job end marker in the range FIFO carries a release flag when the job is the last on its chunk
(``sel_tuser`` on its last beat). When the expander takes that marker, every leaf request of the job
has been issued, and every offset read is over because the leaf pass comes last. The sequencer
releases the chunk once, in addition, no value read is outstanding, and the fill router then returns
the chunk state to Empty. A job behind the released one does not start until the chunk state has
left Loaded, so it cannot read a chunk that is about to be refilled.

Revision 2 adds a release by software, for a chunk whose last job was not marked. ``control_registers``
sends ``release_request``, the ``CLEAR`` write decode with bit 2, straight to the fill router without a
register. It is gated by the control reset as bits 0 and 1 are, and since ``ctl_clk`` is divided from
``clk`` it stays high for both ``clk`` cycles of the commit cycle. Two ``clk`` flip-flops sample it,
and the release is decided from the second::

    release_seen  <= release_request
    release_pulse <= release_request & release_seen
    release_act    = release_pulse & (chunk_state == LOADED) & ~status_busy & ~job_start

``release_pulse`` is 1 for exactly one cycle, the first after the commit cycle, because two commits are
at least three ``ctl_clk`` cycles apart. It is set on the ``clk`` edge that coincides with the
``ctl_clk`` edge registering ``clear_errors``, ``clear_counters`` and the write response, so a control
reset asserted at any time before that edge drops all three bits, and one asserted later drops none.

The decode must not reach ``chunk_state``, ``chunk_loaded`` or ``RELEASED`` directly. The control
reset asserts asynchronously and pulls ``release_request`` low at any point in a ``clk`` cycle, and an
edge close to the ``clk`` edge could then release the chunk in some of those flip-flops and not in
others, for example Empty with ``chunk_loaded`` still 1. Only ``release_seen`` and ``release_pulse``
see the decode, and the three state flip-flops all take the release from ``release_pulse`` a cycle
later. A reset edge inside the setup and hold window can still leave ``release_pulse`` metastable, but
it then has most of a ``clk`` cycle to settle before they sample it. Neither sampling flip-flop needs a
reset, because the control reset holds ``release_request`` low.

``job_start`` comes from the sequencer and covers the cycle in which a job takes the chunk, and
``status_busy`` covers the job from the next cycle until its last output beat. ``release_act`` takes
``chunk_state`` to Empty and is also a term of ``chunk_loaded``, so no job can start in the next cycle
on the chunk being released. A third flip-flop holds ``RELEASED``. ``release_act`` sets it,
``clear_errors`` and the core reset clear it, and a set wins over a clear in the same cycle, as for the
error bits. ``control_registers`` reads it as ``STATUS`` bit 5.

Throughput
----------

The workload is a column of three offset levels whose list lengths are uniform in 1 to 8, with each
top-level row selected with probability one half. A selected row then needs 2 + 5.5 + 21.3 = 28.8
offset reads and 91.1 leaf reads. Through one shared four-element path that would be 120 reads a row,
at most 3.03 leaves a cycle with no conflict at all, so the offset lane is separate and the last offset
level is fused with the leaf pass. The leaf reads then bound the pass at 91.1 / 4 = 22.8 cycles a row.
Level 0 adds one queue write and one read-back a row and level 1 about 1.75 conflict-free groups,
which gives 91.1 / 26.6 = 3.43 leaves a cycle before conflicts. A job also pays about 47 cycles of
level hand-overs and drain. A full chunk holds 4,096 values, about 44 top-level rows of this column,
so a job of about 22 rows would give about 3.2 leaves a cycle if its passes ran one after the other.
They do not, because the offset side starts the next job's level 0 and level 1 while the value side
is still issuing the previous job's leaves. The workload run (12 jobs, 25,761 leaves in 6,756 cycles)
measures 3.813 leaves a cycle with ``REQUEST_QUEUE_DEPTH`` 48 and ``COMBINER_ROWS`` 16 (bench on commit
``4f973d1``). The target is 3.0.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Kit macro
     - Size (um)
     - Count
     - Level
   * - value bank, 256x128 (1,024 values)
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1 per slice
     - slice
   * - offset bank, 256x64 (512 offsets)
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1 per slice
     - slice
   * - validity bank, 256x32 (8,192 bits)
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1 per slice
     - slice
   * - level queues, 256x64
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2
     - top
   * - reorder buffer, 64x64 1R1W
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 3
     - top

That is 17 macros as placed, 2,457.8 um\ :sup:`2` in each slice and 2,107.7 um\ :sup:`2` at the top.
The kit's SRAM Liberty views are typical only, so their paths carry a 10% derate and every figure that
rests on them is an estimate. The kit's model of ``fakeregfile_64x64`` has ports that differ from its
LEF and Liberty, so the project keeps its own model of that macro.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 1.111 ns
     - everything but the AXI4-Lite slave
   * - ``ctl_clk``
     - 2.222 ns
     - ``control_registers``

``ctl_clk`` is divided from ``clk`` outside the engine, with its rising edges on every second rising
edge of ``clk``. Both clocks are created on their ports and timed as one synchronous pair, so a
transfer between them is an ordinary path of one ``clk`` period. The two trees are balanced against
each other, because a difference in insertion delay is skew on every transfer between them. Status
bits and counters stay in the ``clk`` domain and ``control_registers`` reads them directly, and
configuration and the clear command reach ``clk`` logic as levels. No toggle crosses between the
clocks.

The output packer registers every accepted beat before the sequencer counts it, which keeps the
counters off the port timing, so a counter shows a beat one ``clk`` cycle after its handshake.
``BUSY`` is a register set from the sequencer's state and from two job counts, the jobs started less
the jobs whose last beat has left on each stream.

Each reset goes through a two-stage ``reset_synchronizer`` on its own clock. The core's synchronized
reset then passes two pipeline flip-flops, ``reset_stage[0]`` and ``reset_stage[1]``. Top logic uses
``reset_stage[1]``, and each slice registers ``reset_stage[0]`` once at its boundary, so every core
register leaves reset on the same edge. Every other flip-flop is a scan flip-flop with a synchronous
reset, because no ASAP7 scan flip-flop has an asynchronous one. Every ready and valid output is gated
by its domain's reset, from the synchronizer's output to the last pipeline stage, so a port closes in
the first cycle of reset. The ``clock_gate`` wrapper passes the clock while its domain is in reset, so
that registers behind a gate whose enable is itself held in reset still reset.

The wide register banks that load on an enable sit behind clock gates. In the slice these are the
request queue entries and read pointer, the fill writer's words, the lanes' response registers and the
validity cache. In the top they are the entries of every stream FIFO and of the range FIFO, the
selection pin registers, the reorder combiner's row storage (one gate for each lane of each of its 16
slots), the configuration that the sequencer captures at a job start, the packer's hold register, the
offset builder's pass descriptors and saved bases, and in the ``ctl_clk`` domain the configuration
fields wider than two bits and the read data register. That puts 5,846 of the top's 10,007 RTL
flip-flops behind 119 gates. Registers that load in every cycle, such as pipeline stages, the requests
to the slices and the fill router's pin and slice registers, have no enable to gate.

About 1,090 enable-loaded flip-flops of the top keep a load enable. The output and skid registers of
the two output ports (556) take their enable from ``off_tready`` and ``val_tready`` through a single
gate, and a clock gate would need it a setup time earlier on the block's tightest input paths. The
rest are narrow fields of the control logic: the combiner's 6-bit slot tags and flags, and the
sequencer's, expander's and builder's counters, ranges and running base (9 to 32 bits each).

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz. ``scan_en`` is high
while the chains shift, and the shift constraints leave it free, so that its switch into every SE pin
and clock gate is timed at the shift period. Every flip-flop except the reset synchronizers is on a
scan chain, and no chain mixes ``clk`` and ``ctl_clk`` flip-flops. Each slice brings out two chains on
its own scan pins, and the top puts a segment of its own ``clk`` flip-flops in front of each slice
chain, which gives eight ``clk`` chains and one ``ctl_clk`` chain. Clock gates are the kit's integrated
clock gate with its test enable tied to ``scan_en``, so every flip-flop is clocked while the chains
shift.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Signal layers
   * - ``gather_slice``
     - ``gather_slice``
     - 4, mirrored about the vertical axis where that shortens wires
     - M1 to M6
   * - ``gather_engine``
     - ``gather_engine``
     - 1
     - M1 to M7

The slice's ports are registered on both sides of its boundary, and its pins sit on its north edge.

.. list-table::
   :header-rows: 1

   * - Slice port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, synchronous reset from ``reset_stage[0]``, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the slice's scan chains
   * - ``fill_valid``, ``fill_addr``, ``fill_data``
     - in
     - 1, 11, 64
     - fill beat: the slice's own 32-bit lane in bits 31:0, and beat bit ``4m + s`` in bit ``32 + m``
   * - ``off_req_valid``, ``off_req_index``, ``off_req_vindex``
     - in
     - 1, 9, 13
     - offset-lane request: local offset index and local validity index
   * - ``val_req_valid``, ``val_req_index``, ``val_req_vindex``, ``val_req_tag``, ``val_req_lane``
     - in
     - 4, 40, 52, 24, 8
     - up to four value-lane requests a cycle
   * - ``val_credit``
     - out
     - 1
     - one request-queue entry freed
   * - ``off_rsp_valid``, ``off_rsp_data``, ``off_rsp_vbit``
     - out
     - 1, 32, 1
     - offset-lane response, three cycles after the request at the ports
   * - ``val_rsp_valid``, ``val_rsp_data``, ``val_rsp_vbit``, ``val_rsp_tag``, ``val_rsp_lane``
     - out
     - 1, 32, 1, 6, 2
     - value-lane response, three or more cycles after the request at the ports

Size
----

The sheet planned about 22,000 cells for the slice and 16,000 for the top's own logic. The first
synthesis with the approved list gave the slice 4,547 cells at a queue depth of 32, with 1,605
flip-flops, because a slice holds little state beyond its queue (review finding R6). The depth was
then set to 48, the top of the accepted range of 16 to 48 and the nearest to the planned size, and the
slice synthesizes to 5,600 cells with 2,133 flip-flops, about 6,700 as placed with taps. The slice's
planned size is corrected to that figure, about 5,600 cells, and its cell limit is twice it, 11,200
(until release 1.0 it was 44,000, twice the sheet's 22,000). The top's own
logic came out larger than planned, at about 59,000 cells in the first synthesis, most of it in flip-flop
storage: the reorder combiner (16 open rows of four lanes), the output packer's beat FIFO and the input
FIFO. With the smaller FIFOs of the current RTL and the combiner at its
16 rows, the top synthesizes to 51,717 cells, under the size limit of 1.5 x 64,000. The planned size of
the top's own logic is corrected to about 52,000 cells, and the floorplan is sized from it. For a
while the combiner had 8 rows (43,552 cells) to meet a limit that rested on the sheet's 16,000, which
left a third of every request queue unusable (see `Reorder rows`_). No logic was added to reach a size, and no function was cut.

.. list-table:: Synthesis of the top (cells, including buffers)
   :header-rows: 1

   * - Unit
     - First synthesis
     - ``C`` = 8
     - ``C`` = 16
   * - ``reorder_buffer`` (combiner)
     - 16,940 (16,361)
     - 8,763 (8,178)
     - 16,951 (16,366)
   * - ``output_packer`` (beat FIFO)
     - 18,859 (11,925)
     - 12,959 (6,030)
     - 13,009 (6,030)
   * - ``offset_builder``
     - 6,050
     - 6,219
     - 6,203
   * - ``level_sequencer`` (input FIFO)
     - 6,117 (3,380)
     - 4,503 (1,764)
     - 4,503 (1,764)
   * - ``range_expander``
     - 6,858
     - 6,894
     - 6,855
   * - ``request_crossbar``
     - 1,302
     - 1,315
     - 1,297
   * - ``control_registers``
     - 1,283
     - 1,283
     - 1,283
   * - ``fill_router``
     - 907
     - 907
     - 907
   * - ``response_crossbar``
     - 630
     - 630
     - 630
   * - top
     - 58,965
     - 43,552
     - 51,717

The last two columns are the flow's synthesis (``make synth-gather_engine``) of the RTL with an input
FIFO of two beats and an output beat FIFO of eight, with ``C`` = 8 as the RTL stood before the
combiner went back to 16 rows, and with ``C`` = 16 at commit ``4f973d1``. The clock gates of release 1.3
take the hold multiplexers off the gated banks, and the same synthesis then gives the top 41,246
cells, 13,881 of them in the combiner.

Floorplan
---------

The top outline is 326.16 um wide and 189.00 um high, 61,644 um\ :sup:`2` as a bounding box, with its
northeast corner, 114.16 by 75.60 um, notched out for the decompressor. The notch has no rows, and
placement, routing and pins are blocked inside it, which leaves a core of 51,906 um\ :sup:`2`.

The southern band holds the four slices in a row, flush with the core's south edge, 4.32 um apart.
The gap is wider than the 2.16 um row halo on each side, so the channels hold no rows and carry only the
top's power straps. Slices 1 and 3 are mirrored about the vertical axis. The width is the core margins,
four slices, three gaps and 12.1 um of spare width, so that each slice can still grow by 3 um:
2.16 + 4 x 74.736 + 3 x 4.32 + 12.096 = 326.16 um. The band is 0.60 H: the core margin, the slice
and the channel above it, 1.08 + 88.56 + 23.76 = 113.40 um, so H = 189.00 um.

Slice 3 and part of slice 2 lie under the notch, so their buses run west in the channel over the
slices. A slice has 311 pins, of which about 550 signals of slices 2 and 3 run in that channel. M4 gives
20.8 tracks an um and M6 15.6, the router keeps 75% of them, and the power straps take 0.96 um of every
4.32 um of M6, so the channel carries about 24.8 signals an um and needs 22.2 um, rounded to 23.76 um
(eight rows).

The west arm, 0.65 W wide north of the channel, holds the top logic and the five top macros. The
selection input, AXI4-Lite, clocks, resets and scan pins sit on the west edge, the two output streams
on the north edge of the west arm over the reorder buffer macros and the output packer, and the fill
pins on the notch's west and south edges.

Inside a slice (74.76 by 88.56 um), the value bank stands on the west edge, mirrored so that its pins
face east, and the offset and validity banks are stacked on the east edge facing west. The request
queue and lane logic sit between them, and every pin is on the north edge. The slice was sized from its
synthesized area at 54% starting utilization: 926 um\ :sup:`2` of cells and 2,457.8 um\ :sup:`2` of banks
over a core of 72.58 by 86.40 um. The value bank's 84 um sets the least height. The die width is an odd
number of half M5 pitches, so that a mirrored copy keeps its pins on the M5 tracks.

Power
-----

The slices route signals and supplies on M1 to M6, with M1 and M2 rails, M5 and M6 straps, and supply
pins on M6. At the top, M8 and M9 carry power and feed the slices' M6 through M7. SRAM power is 7 mW
for a 256x128, 4 mW for a 256x64 and 3 mW for a 256x32 or a 64x64 1R1W macro.

A slice cell sees the drop of the top's grid down to the slice's M6 pins plus the drop of the slice's
own grid, so the two levels share the sheet's 3% of static IR drop per rail. The top's grid gets 2.0%
and a slice's grid 1.0%. Each level is analysed with ideal supplies at its own feed points. The top's
analysis charges each slice instance with the power of the slice's own sign-off run (23.5 mW, which
includes the 14 mW set for its banks) on its supply pins, so the top's figure includes the current of
all four slices but not the drop inside them. The whole sign-off runs give 0.34% on VDD and 0.35% on
VSS for the slice (ECO database) and 1.47% on VDD and 1.61% on VSS for the top (run 7, worst at the
reorder buffer macros). Added up, a slice cell sees at most about 1.8% on VDD and 2.0% on VSS.

Cell list
---------

The yield-approved list is written by ``scripts/make_cell_list`` from the installed kit, and replaces
the platform's don't-use list, which would also bar the scan flip-flops and clock gates. It removes
every xp33 cell in every Vt (120 cells), the SLVT flip-flops (17), latches (6) and clock gates (10).
The kit has no dedicated clock buffer, and its dedicated clock inverters are all x5p33 or larger, so
the rule on clock buffers and inverters below x4 is read as a rule on the clock network. The script
writes a list of buffers and inverters at x4 and above (26 a flavour), and the tree builder, clock
repair and any clock ECO use only that. DFFHQx4 and DFFLQx4 are also kept out of synthesis because they
have no scan twin. ``scripts/vt_report`` reports banned instances and the Vt mix of a netlist, and
fails on a banned instance or on more than 25% SLVT.

Spare cells
-----------

Both levels carry spare cells from release 1.1 on, so that a fix after tape-out changes metal only.
They are made by script as a step of the flow (``flow/lib/spares.tcl``, with each level's plan in
``flow/LEVEL/spare_plan.tcl``) and checked on the final database by ``scripts/spare_check``.

**Mix.** A cluster holds 19 cells, 2.36 um\ :sup:`2`, all RVT from the approved list: two INVx2, an
INVx4, a BUFx2 and a BUFx4; one each of NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1, XNOR2x1, AOI22x1,
OAI22x1 and AO22x1 (the kit has no two-input multiplexer, and AO22 with an inverter on one select
serves as one); two scan flip-flops SDFHx1; and three TIELOx1 tie cells. The gates cover the usual
fixes of a term in a condition (invert, gate, combine, select) at drives of x1 to x4, which drive a
few local loads; a fix that needs more drive or a long wire takes a buffer of the cluster too.

**Count and place.** About 1.5% of each level's placed cells, more where fixes are likeliest, where
the control and sequencing logic is, whose conditions a late change most often touches:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Drawn to a unit's cells
     - Spread
     - Cells (gates, flip-flops, tie cells)
   * - ``gather_slice``
     - 6
     - request queue 2, value lane 1, offset lane 1
     - 2
     - 114 (84, 12, 18)
   * - ``gather_engine``
     - 40
     - level sequencer 4, control registers 3, range expander 4, output packer 3
     - 26
     - 760 (560, 80, 120)

A unit's clusters sit at the centroids of its cells after the flow's first global placement, the cells
cut into as many groups of equal size, each cut across the longer side of the group's extent. The
spread clusters are placed the same way over all of the level's standard cells, so that they follow
the logic and not the empty corners of the core. Each cluster takes the candidate point nearest to its
centroid that is at least 4 um from every cluster already placed. A candidate point lies in a row, at
least 4 um from a row's end, from every macro (the slices at the top) and from every placement
blockage (the notch), so no cluster sits under a macro or in the notch.

**Ties.** Every functional input of a spare (all gate inputs, a flip-flop's D) is held low by a tie
cell of its own cluster, at most 11 inputs a tie cell, and every gate output stays unconnected. A fix
cuts an input's wire to the tie and joins it to the new net in metal; the output is joined the same
way. Tie cells and tie nets are dont_touch from the start, and so are the gates, so that no repair
sizes, moves across the die or removes them.

**Flip-flops, clock and scan.** The kit's scan flip-flops (SDFH) have no reset pin and its
resettable flip-flops no scan input, so the spare flip-flops are SDFHx1 only; a fix that needs a reset
builds it from a spare gate at D (an AND2 with the reset's inverse, or a NOR2), as the RTL's
synchronous resets are built. Each spare flip-flop's clock pin is on ``clk`` from the start: it is made
before the clock tree, so that the tree builder clusters it into a leaf like any register, and a fix
needs no clock wiring. The cost is a sink for each spare flip-flop (12 in a slice beside about 2,150
registers, 80 at the top beside about 8,100) and its clock pin's switching power; the figures of the
build that carries them are in its run record. Spare flip-flops are clocked by ``clk`` only: a fix in
the control registers' ``ctl_clk`` domain can use the spare gates there but no spare flip-flop.

Full scan holds throughout: each spare flip-flop has SE on ``scan_en``, D tied low, and SI and QN on
a scan chain, since it exists before the stitching, which runs after the first global placement
(without pins) and chains it by location like any other. A fix that uses one cuts D from its tie and
joins it to the new logic, and takes the new load from QN, which stays on its chain, so the chain and
its length are unchanged and the flip-flop is tested like the rest. (The output is QN, so a fix that
needs Q puts a spare inverter after it.) Flip-flops stay free through placement and the clock tree,
since a dont_touch sink stops the tree builder and a dont_touch scan input stops the placer's
buffering, and are dont_touch from the end of the clock tree stage. OpenROAD's hold repair stops
(RSZ-3009) rather than passing by a scan path out of a dont_touch flip-flop, and its buffer insertion
cannot reconnect a dont_touch pin, so the flip-flops are free again while the global route stage
repairs and while the routed-database ECO edits, and kept after each. The ECO's slew sizing passes
every spare by name, and the spare check confirms on the final database that no spare was resized.

**Check.** ``scripts/spare_check`` lists the spares of a level's final database by cluster (name, cell,
location) and fails when a spare is missing, resized or not in the plan, not placed or not dont_touch,
when a gate's input is not tied to a tie cell of its cluster or its output has a load, when a tie cell
drives anything but spare inputs of its cluster, or when a flip-flop's D is not tied, its clock does
not come from ``clk`` through the tree, its SE does not come from ``scan_en`` or its QN drives anything
but the next scan input (a scan flip-flop's SI, a slice's ``scan_in`` or a ``scan_out`` port, directly
or through the chain's buffers). ``make spares-broken`` runs it on a copy of the slice's database with
one fault of each kind, and it must fail, naming each.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the engine
     - Inside the engine (after 35 ps uncertainty)
   * - ``sel_`` inputs, ``off_tready``, ``val_tready``
     - 400 ps
     - 676 ps to the first register
   * - ``fill_`` inputs
     - 390 ps
     - 686 ps
   * - stream outputs, ``sel_tready``, ``fill_ready``
     - 550 ps
     - 526 ps from the output register
   * - ``axil_`` ports on ``ctl_clk``
     - 1,100 ps
     - 1,087 ps
   * - slice ports (each side of the boundary)
     - 555 ps
     - 521 ps

The slice's input and output registers sit next to its pins, so half a period on each side leaves the
top's channel registers about 500 ps of wire, enough for the 330 um from slice 3 to the west arm with
one pipeline register on the way. The longest slice path is the request queue's head to the value
bank's address pins, which must leave room for about five hold buffers at the macro pins.

RTL freeze
----------

The RTL is frozen at commit ``b376603``, whose last change masked ``off_tlast`` and ``val_tlast`` by
their valid after the four-state reset check found them unknown after reset. Both levels were taken
to GDS from this RTL. A later RTL change needs a reason from a report, a review finding or a failing
test, and a change to the logic is made as an ECO on the frozen design.

One change came after the freeze, and it does not touch the logic. The request queue's two assertions
now wait for the first reset, because the gate-level runs from random start states fired them in
``u_slice_3`` before reset had reached the slice. Synthesis drops assertions, so both netlists are
the same as before.

The offset builder no longer keeps a separate enable register for level queue 1. That register had
the same next state as the queue's write register, synthesis had already merged the two, and
sign-off's comparison of the layout with the RTL could not pair them. Its enable is now its write,
which is the logic that the layout already holds, so the layout was not rebuilt and the comparison
proves it against this RTL.

The combiner then went back from 8 to 16 rows (review finding R11, see `Reorder rows`_). This changes
the top's logic and its size, so it was not made as an ECO. The freeze moved to commit ``4f973d1``,
which carries it, and both levels are rebuilt from that commit by ``make signoff``. The slice's RTL
is unchanged by it.
