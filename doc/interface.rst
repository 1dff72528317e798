Gather engine interface
=======================

The gather engine takes a selection of parent rows from a nested-list column chunk that is held in its
banks and returns the list offsets of every level and the leaf values of the selected rows. This document
specifies everything that can be seen at the ports and registers, and is the reference for the
testbench and the reference model. It describes revision 2 of the engine as release 1.3 builds it.
Revision 1 (release 1.1) differs in three register fields, which `Revision 1`_ lists. Releases 1.1 and
1.2 also differ in two faults. ``LOADED`` rises only in cycle ``f + 3`` of a ``fill_last`` beat, and a
job that starts while the previous job still runs can take over ``LEVELS`` for the previous job's last
record, which corrupts or stops the values stream.

Ports
-----

All ports except the resets and the scan ports are synchronous to ``clk``, except ``axil_*``, which are
synchronous to ``ctl_clk``. Every output is driven from a flip-flop, and every input is captured in a
flip-flop near its pin.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 900 MHz.
   * - ``ctl_clk``
     - in
     - 1
     - Control clock, 450 MHz, divided from ``clk`` outside the engine. Its rising edges coincide with
       every second rising edge of ``clk``.
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low.
   * - ``ctl_rst_n``
     - in
     - 1
     - Control reset, asynchronous, active low.
   * - ``sel_tvalid``, ``sel_tready``
     - in, out
     - 1
     - Selection stream handshake (AXI4-Stream).
   * - ``sel_tdata``
     - in
     - 128
     - Four 32-bit row indexes. Lane ``j`` is ``sel_tdata[32j+31:32j]``.
   * - ``sel_tkeep``
     - in
     - 16
     - Byte qualifiers. Lane ``j`` carries a row when ``sel_tkeep[4j]`` is 1. Each group of four bits
       must be all ones or all zeros.
   * - ``sel_tlast``
     - in
     - 1
     - Last beat of a job.
   * - ``sel_tuser``
     - in
     - 1
     - Read on the ``sel_tlast`` beat only. 1 marks the last job on the loaded chunk.
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1
     - Chunk fill handshake.
   * - ``fill_addr``
     - in
     - 11
     - Beat address in the chunk (see `Chunk fill`_).
   * - ``fill_data``
     - in
     - 128
     - Beat data.
   * - ``fill_last``
     - in
     - 1
     - Last beat of a whole chunk.
   * - ``off_tvalid``, ``off_tready``
     - out, in
     - 1
     - Offsets stream handshake (AXI4-Stream).
   * - ``off_tdata``
     - out
     - 128
     - Four 32-bit output offsets, lane 0 in bits 31:0.
   * - ``off_tkeep``
     - out
     - 16
     - ``4'hF`` for each lane that carries an offset, else ``4'h0``.
   * - ``off_tuser``
     - out
     - 4
     - Validity bit of each lane's element.
   * - ``off_tdest``
     - out
     - 3
     - Bits 1:0 give the list level of the packet. Bit 2 is 1 on every packet of the job's last batch.
   * - ``off_tlast``
     - out
     - 1
     - Last beat of a level packet.
   * - ``val_tvalid``, ``val_tready``
     - out, in
     - 1
     - Values stream handshake (AXI4-Stream).
   * - ``val_tdata``
     - out
     - 128
     - Four 32-bit leaf values, lane 0 in bits 31:0.
   * - ``val_tkeep``
     - out
     - 16
     - ``4'hF`` for each lane that carries a value, else ``4'h0``.
   * - ``val_tuser``
     - out
     - 4
     - Validity bit of each lane's leaf.
   * - ``val_tlast``
     - out
     - 1
     - Last beat of a job.
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - 
     - 
     - AXI4-Lite slave, 32-bit data, 8-bit addresses (``awaddr``, ``araddr``), ``wstrb[3:0]``,
       ``bresp[1:0]``, ``rresp[1:0]``. No ``prot`` signals.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - Scan chains. Chain 0 holds the ``ctl_clk`` flip-flops. Chain ``1 + 2s + c`` holds top-level
       ``clk`` flip-flops followed by chain ``c`` of slice ``s``.

Chunk layout
------------

A chunk holds three arrays of elements in their own index spaces. Element ``i`` of each space is held
by slice ``i mod 4`` at local index ``i div 4``.

.. list-table::
   :header-rows: 1

   * - Space
     - Elements
     - Element size
     - Alignment of an array base
   * - Offsets
     - 2,048
     - 32 bits
     - 8 offsets
   * - Values
     - 4,096
     - 32 bits
     - 16 values
   * - Validity
     - 32,768
     - 1 bit
     - 128 bits

A column has ``L`` list levels, one to four. List level ``k`` has ``N_k`` elements, an offsets array
``off_k`` of ``N_k + 1`` entries starting at offset index ``OB_k``, and a validity array ``valid_k`` of
``N_k`` bits starting at validity index ``VB_k``. The leaves, ``N_L`` of them, have a value array at
value index ``VALUE_BASE`` and a validity array at ``LEAF_VALID_BASE``. The element ``e`` of level ``k``
has its start offset at offset index ``OB_k + e`` and its end offset at ``OB_k + e + 1``. Index
arithmetic wraps at the size of each space.

Chunk fill
----------

A chunk is loaded by one fill burst that ends with ``fill_last``. Each beat writes 128 bits at the beat
address ``fill_addr``.

.. list-table::
   :header-rows: 1

   * - ``fill_addr``
     - Content of beat ``b``
   * - ``0x000`` to ``0x1FF``
     - Offsets ``4b`` to ``4b+3``, offset ``4b+j`` in bits ``32j+31:32j``.
   * - ``0x200`` to ``0x2FF``
     - Validity bits ``128(b - 0x200)`` to ``128(b - 0x200) + 127``, in bit order.
   * - ``0x300`` to ``0x3FF``
     - Reserved. The beat is accepted and dropped.
   * - ``0x400`` to ``0x7FF``
     - Values ``4(b - 0x400)`` to ``4(b - 0x400) + 3``, value in lane ``j`` in bits ``32j+31:32j``.

The banks have no write mask and are written in whole words: four consecutive beats form a value word,
two an offset word, and every validity beat is a whole word. A burst must therefore be ascending and
cover whole words, that is, the value beats of a burst start at a multiple of four and end one below a
multiple of four, and the offset beats start even and end odd. A burst may skip whole words and whole
arrays. Beats outside this rule leave the words that they touch undefined. A partial reload with whole
words leaves every other word unchanged.

Chunk ownership
---------------

The engine keeps one chunk state:

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Fill port
     - Jobs
   * - Empty
     - after core reset, after a marked last job, no later than the cycle in which its last output
       beat is accepted, and when software releases the chunk (`Releasing a chunk`_)
     - ``fill_ready`` is 1
     - wait
   * - Filling
     - on the first accepted fill beat
     - ``fill_ready`` stays 1 until the ``fill_last`` beat is accepted
     - wait
   * - Loaded
     - on the accepted ``fill_last`` beat
     - ``fill_ready`` is 0
     - run in order while ``ENABLE`` is 1

A job whose ``sel_tlast`` beat has ``sel_tuser`` set is the last job on the chunk. When it has made its
last bank read, the state returns to Empty, and the next fill may start before the job's output beats
have all left. Jobs that arrive later wait for the next ``fill_last``. When ``sel_tvalid`` and
``fill_valid`` rise in the same cycle in the Empty state, the fill beat is accepted in that cycle, and
the selection beat too when the input FIFO has room. Neither waits for the other, and the job then waits
for the chunk. A chunk that is never released blocks the fill port, so the last job on every chunk must
be marked. When it was not, software can release the chunk with ``CLEAR`` bit 2.

A job takes the chunk in the ``clk`` cycle in which it starts. Here and below a beat is accepted in the
``clk`` cycle at whose end its valid and ready are both sampled high. With ``ENABLE`` set, a job whose
first selection beat is accepted in cycle ``n`` on an idle engine (``BUSY`` 0), or that waits for the
chunk, starts in cycle ``n + 2``, or ``f + 3`` if that is later, where ``f`` is the cycle in which the
chunk's ``fill_last`` beat is accepted.

Jobs
----

A job is the sequence of selection beats up to and including the ``sel_tlast`` beat. Its rows are the
row indexes of the lanes that carry a row, in beat order and lane order. A job with no rows (a single
beat with ``sel_tkeep`` all zero and ``sel_tlast``) is allowed. The engine works on a job in batches of
up to 256 rows, and on a batch level by level. Every batch of a job but the last holds exactly 256
rows, so one selection beat can be split between two batches.

The elements of level 0 in a batch are its rows. For a row ``r`` below ``N_0``::

    a      = clamp(off_0[r],     0, N_1)
    b      = clamp(off_0[r + 1], a, N_1)
    length = b - a,  validity = valid_0[r],  child range [a, b)

A row ``r`` of ``N_0`` or more is a null entry: length 0, validity 0, an empty child range, and the
error bit ``ROW_RANGE`` is set.

The elements of level ``k`` (``k`` of 1 or more) in a batch are those of the child ranges of level
``k - 1``, in order. A range ``[s, e)`` with ``e = s`` reads nothing and gives an empty child range.
Otherwise::

    o_s     = clamp(off_k[s], 0, N_(k+1))
    o_(i+1) = clamp(off_k[i + 1], o_i, N_(k+1))      for i = s .. e-1
    element i: length = o_(i+1) - o_i,  validity = valid_k[i]
    child range [o_s, o_e)

``clamp(x, lo, hi)`` is ``lo`` below ``lo``, ``hi`` above ``hi`` and ``x`` otherwise, on unsigned 32-bit
values. Any clamp that changes a value sets the error bit ``OFFSET_CLAMP``. For example, a level-1
range ``[0, 3)`` whose offsets read 10, 15, 12, 20 (with ``N_2`` of 20 or more) gives the clamped
offsets 10, 15, 15, 20, the lengths 5, 0 and 5, the child range ``[10, 20)``, and sets
``OFFSET_CLAMP``. Malformed input never stops a job.

The child ranges of the last offset level, ``L - 1``, are ranges of leaves, and each leaf ``i`` in
them gives ``value[i]`` and its leaf validity bit.

The output offset of an element is its end offset: the sum of the lengths of all elements of the same
level from the start of the job up to and including this one. A leading zero is implied once per job
and level and is not sent. The sum restarts at zero for each job and carries across the batches of a
job. It wraps at 32 bits.

Offsets stream
--------------

For each batch, in order, the engine sends one packet for each level from 0 to ``L - 1``, in order.
A packet holds the output offsets of the level's elements in the batch, in element order, four a beat
from lane 0. Only the last beat of a packet can be partial, with its lanes filled from lane 0.
``off_tuser[j]`` is the validity of lane ``j``'s element. ``off_tdest[1:0]`` is the level, and
``off_tdest[2]`` is 1 on every beat of the job's last batch. ``off_tlast`` is 1 on the last beat of each
packet. A level with no elements in a batch sends one beat with ``off_tkeep``, ``off_tuser`` and
``off_tdata`` all zero and ``off_tlast`` set. Lanes without an element have ``tdata`` and ``tuser``
zero. A job with no rows is one batch with no rows, so it sends one empty packet for each level.

Example: ``L = 2``, one batch of rows 3 and 7, with lengths 2 and 3 at level 0 and the five level-1
elements with lengths 1, 0, 4, 2, 2. The offsets stream carries two packets:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``off_tdest``
     - ``off_tkeep``
     - Offsets, lanes 0 to 3
     - ``off_tlast``
   * - 1
     - ``3'b100``
     - ``16'h00FF``
     - 2, 5, 0, 0
     - 1
   * - 2
     - ``3'b101``
     - ``16'hFFFF``
     - 1, 1, 5, 7
     - 0
   * - 3
     - ``3'b101``
     - ``16'h000F``
     - 9, 0, 0, 0
     - 1

Values stream
-------------

The values stream carries each job's leaves in order, four a beat from lane 0, packed across the
job's batches, so only the job's last beat can be partial. ``val_tuser[j]`` is the validity of lane
``j``'s leaf, and ``val_tlast`` marks the job's last beat. A job with no leaves sends one beat with
``val_tkeep`` all zero and ``val_tlast`` set. Lanes without a leaf have ``tdata`` and ``tuser`` zero.

The two output streams are independent. A column writer must accept each stream without waiting for
progress on the other. It may hold either ``tready`` low for a while, and the other stream then stops
too once the engine's buffers fill, but a writer that waits for the end of one stream's packet before
it accepts the other stream can deadlock the engine. The order of beats between the two streams is
not specified.

Latency
-------

The engine has a fixed latency for a job that meets nothing else on its way, which is what a column
writer can count on when it sizes its own buffers. The job must arrive on an idle engine with the chunk
loaded and ``ENABLE`` set, and both output streams must be ready. Cycles count on ``clk`` from the
cycle in which the job's ``sel_tlast`` beat is accepted to the first cycle in which the stream's
``tvalid`` is 1.

.. list-table::
   :header-rows: 1

   * - Job
     - First offset beat
     - First value beat
   * - One row, one offset level, one leaf in any slice
     - 25
     - 37
   * - One row, three offset levels of one element each, one leaf
     - 25
     - 72
   * - Four rows in one beat, two offset levels, four elements in each row, one leaf in each element
     - 31
     - 61

The four-row figures do not depend on which rows are selected or where the column lies in the chunk.
The testbench's latency run (``+test=latency``) checks every row of the table exactly.

Other traffic, a bank conflict or a stream held off can make them later. Beyond the first
beats, the streams are not specified cycle by cycle.

Registers
---------

The AXI4-Lite slave has 32-bit registers at the byte addresses below. Writes take the whole word and
ignore ``wstrb``. Every response is OKAY. Unmapped addresses read zero and ignore writes. Fields not
listed read zero. Every read-write register resets to zero on the control reset.

.. list-table::
   :header-rows: 1
   :widths: 12 26 8 54

   * - Address
     - Register
     - Access
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x54474532`` (revision 1: ``0x54474531``)
   * - ``0x04``
     - ``CONTROL``
     - RW
     - bit 0 ``ENABLE``
   * - ``0x08``
     - ``LEVELS``
     - RW
     - bits 1:0 ``L - 1``
   * - ``0x0C``
     - ``STATUS``
     - RO
     - bit 0 ``OFFSET_CLAMP`` (sticky), bit 1 ``ROW_RANGE`` (sticky), bit 2 ``BUSY``,
       bit 3 ``LOADED``, bit 4 ``FILLING``, bit 5 ``RELEASED`` (sticky)
   * - ``0x10``
     - ``CLEAR``
     - WO
     - bit 0 clears the error bits and ``RELEASED``, bit 1 clears the counters, bit 2
       ``RELEASE_CHUNK`` releases a loaded chunk. Reads 0.
   * - ``0x14``
     - ``JOB_COUNT``
     - RO
     - jobs whose ``val_tlast`` beat has been accepted
   * - ``0x18``
     - ``OFF_BEAT_COUNT``
     - RO
     - accepted offsets beats
   * - ``0x1C``
     - ``VAL_BEAT_COUNT``
     - RO
     - accepted value beats
   * - ``0x20 + 16k``
     - ``LEVELk_OFFSET_BASE``
     - RW
     - bits 10:3 of ``OB_k``
   * - ``0x24 + 16k``
     - ``LEVELk_COUNT``
     - RW
     - bits 11:0, ``N_k``
   * - ``0x28 + 16k``
     - ``LEVELk_VALID_BASE``
     - RW
     - bits 14:7 of ``VB_k``
   * - ``0x60``
     - ``LEAF_VALUE_BASE``
     - RW
     - bits 11:4 of ``VALUE_BASE``
   * - ``0x64``
     - ``LEAF_COUNT``
     - RW
     - bits 12:0, ``N_L``
   * - ``0x68``
     - ``LEAF_VALID_BASE``
     - RW
     - bits 14:7 of ``LEAF_VALID_BASE``

``k`` runs from 0 to 3. ``N_(k+1)`` for the last level ``L - 1`` is ``LEAF_COUNT``. A base field sits
in the register bits that it has in the index (bits 10:3 of ``LEVELk_OFFSET_BASE`` hold bits 10:3 of
``OB_k``), so software writes the index itself, and the other bits read 0.

The core captures ``LEVELS`` and every base and count when a job starts, so writes during a job take
effect from the next job. ``ENABLE`` at 0 keeps waiting jobs from starting, and a running job
completes.

``BUSY`` is 1 while a job is under way, from the cycle after the job starts (``n + 3`` on an idle
engine, as `Chunk ownership`_ gives). It is 0 from cycle ``D + 3``, where ``D`` is the cycle in which
the last beat of the last job under way is accepted on the later of the two streams. A job that waits
for a chunk or for ``ENABLE`` does not set ``BUSY``.

The error bits, ``RELEASED`` and the counters are kept in the ``clk`` domain and are cleared only by
the core reset and by ``CLEAR``. Bits 0 and 1 of a ``CLEAR`` write act in both ``clk`` cycles of one
``ctl_clk`` cycle (cycles 3 and 4 below), so the clear takes effect on the edge that ends cycle 4. An
error, a release or a counted beat that the register takes in cycle 4 is kept, and one that it takes in
cycle 3 is cleared with the rest. A beat or job accepted in cycle ``h`` is taken by its counter in
cycle ``h + 1``, so a beat accepted in cycle 3 of the write is kept and one accepted in cycle 2 is
cleared. Counters wrap at 32 bits.

A write is carried out in the ``ctl_clk`` cycle that follows the later of its two handshakes (write
address and write data), which we call its commit cycle. Counting ``clk`` cycles from the ``ctl_clk``
edge on which that handshake completes, so that cycle 1 begins on that edge, a write goes through
these cycles:

.. list-table::
   :header-rows: 1

   * - ``clk`` cycle
     - What happens
   * - 1
     - First half of the commit cycle. Nothing acts yet.
   * - 2
     - Second half of the commit cycle. The ``ctl_clk`` edge at its end registers the write, the three
       ``CLEAR`` bits included, and the response.
   * - 3
     - A written register holds its new value, and ``axil_bvalid`` is 1 from this cycle. Bits 0 and 1
       act, and ``CLEAR`` bit 2 reaches the core. The release is decided in this cycle and no other.
   * - 4
     - Bits 0 and 1 act a second time.

A read returns ``STATUS`` and the counters as they stand in cycle 2, counted from the read address
handshake as for a write, and ``axil_rvalid`` is 1 from cycle 3.

Releasing a chunk
-----------------

A chunk whose last job comes without ``sel_tuser`` stays Loaded, and the fill port stays closed. Software
releases it by writing ``CLEAR`` with bit 2 set. The release returns the chunk from Loaded to Empty, as
the end of a marked last job does, when ``BUSY`` is 0 and no job starts in the one ``clk`` cycle in
which the release reaches the core (cycle 3 above). In any other state or cycle it does nothing and is
not kept for later. Jobs that wait, for ``ENABLE`` or behind the chunk, wait for the next ``fill_last``,
as jobs that arrive after a marked last job do. A fill that was held off starts in the cycle after the
release.

When a release acts, ``STATUS`` bit 5 ``RELEASED`` is set. It is sticky like the error bits, and bit 0
of ``CLEAR`` and the core reset clear it. A write with bits 0 and 2 both set releases the chunk and
leaves ``RELEASED`` at 0. The release sets ``RELEASED`` at the end of cycle 3, and bit 0, which acts
in cycles 3 and 4, clears it again at the end of cycle 4. ``LOADED`` cannot show whether a release
acted, because a fill that was waiting can load the next chunk at once.

For example, a column writer has taken every output of an unmarked job, and the decompressor offers the
next chunk. Software writes ``0x4`` to ``CLEAR``. With the handshake on ``ctl_clk`` edge ``E``, the
release is decided in cycle 3, which begins on the next ``ctl_clk`` edge. The chunk is Empty from the
``clk`` edge that ends cycle 3, so ``fill_ready`` is 1 in cycle 4 and the first fill beat is accepted
in it. A ``STATUS`` read then shows ``RELEASED`` at 1, and ``LOADED`` at 1 if the decompressor has sent
the whole chunk by then.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer on its own clock.
Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Discards every job and waiting selection beat, sets the chunk state to Empty, clears the error
       bits, ``RELEASED`` and the counters. A release that reaches the core during the reset has no
       effect after it. Bank contents are kept but not used until a new fill ends. Control registers
       keep their values.
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles
     - Returns every register to its reset value, so ``ENABLE`` is 0. A running job completes with the
       configuration that it captured, and waiting jobs wait until ``ENABLE`` is set again. A write
       whose commit cycle has not ended when the reset asserts is dropped whole: it gets no response,
       no register changes and none of its ``CLEAR`` bits acts, the release included, because bit 2
       is registered on the edge that ends the commit cycle, as bits 0 and 1 are. A write whose
       commit cycle has ended is carried out. Error bits, ``RELEASED`` and counters are kept.

From the first ``clk`` cycle of the core reset, ``sel_tready``, ``fill_ready``, ``off_tvalid`` and
``val_tvalid`` are 0, and they stay 0 until the core has left reset, no more than six ``clk`` cycles
after ``rst_n`` rises. From the first ``ctl_clk`` cycle of the control reset, ``axil_awready``,
``axil_wready``, ``axil_bvalid``, ``axil_arready`` and ``axil_rvalid`` are 0, until no more than four
``ctl_clk`` cycles after ``ctl_rst_n`` rises. An AXI4-Lite transaction that is under way when the
control reset asserts is dropped, and the master must drop it too, as AXI4 requires. A port accepts
a transfer in its first cycle after reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A fill and a job
     - Never overlap on the banks. The chunk state decides, as `Chunk ownership`_ gives.
   * - Selection and fill beats in the same cycle
     - In the Empty state the fill beat is accepted in that cycle, and the selection beat too when the
       input FIFO has room. Neither waits for the other. The job waits for ``fill_last``.
   * - Offset and value reads on one slice's validity bank
     - The offset read goes first and the value read waits a cycle. Outputs do not change.
   * - Two value reads on one slice in a cycle
     - Both are queued in the slice and served in any order. The output order does not change.
   * - Value responses for different output rows
     - Combined in any order. Rows leave in job order.
   * - A register write and a job start in the same cycle
     - The job captures either the old or the new value, so software changes the configuration only
       while ``ENABLE`` is 0 or no job is waiting.
   * - ``CLEAR`` and an event in the same ``clk`` cycle
     - An event that the register takes in cycle 4 of the write is kept. One that it takes in cycle 3
       is cleared with the rest, as `Registers`_ gives.
   * - A release and a job start in the same ``clk`` cycle
     - The job starts and the release does nothing. ``RELEASED`` is not set.
   * - A release in the cycle before a job would start
     - The release acts. The job does not start and waits for the next ``fill_last``.
   * - A release in the cycle after a job start
     - ``BUSY`` is 1, so the release does nothing.
   * - A release and a fill beat in the same cycle
     - The chunk is Empty or Filling in that cycle, so the release does nothing. The beat is accepted.
   * - A release in the cycle before a fill beat
     - In Empty or Filling, nothing. On a Loaded chunk with a fill held off and ``BUSY`` at 0, the
       release acts, ``fill_ready`` rises in the next cycle and the waiting beat is accepted in it.
   * - A release and a ``fill_last`` beat in the same cycle
     - The chunk is still Filling (or Empty, for a one-beat burst), so the release does nothing. The
       chunk is Loaded from the next cycle and stays Loaded, because the write is decided in no other
       cycle.
   * - A release in the cycle before a ``fill_last`` beat
     - In the middle of a burst, nothing. If the held-off fill is a one-beat burst and ``BUSY`` is 0,
       the release acts, the beat is accepted in the next cycle, and ``LOADED`` and ``RELEASED`` then
       both read 1.
   * - A release one or two cycles after a ``fill_last`` beat
     - The chunk is Loaded and no job can start before cycle ``f + 3``, so with ``BUSY`` at 0 the
       release acts and drops the chunk that has just been loaded. This includes a ``fill_last`` beat
       accepted in cycle 1 or 2 of the write, after its handshake.
   * - A release while Filling, in Empty or while ``BUSY`` is 1
     - Nothing. ``RELEASED`` is not set.
   * - A release and the end of a marked last job in the same cycle
     - The chunk returns to Empty. ``RELEASED`` is not set, because ``BUSY`` covers the marked job
       until its last output beat.
   * - ``CLEAR`` bits 0, 1 and 2 in one write
     - All three act in cycle 3, and bits 0 and 1 again in cycle 4. ``RELEASED`` reads 0 afterwards
       (`Releasing a chunk`_).
   * - A release and a control reset
     - A reset that asserts before the end of the commit cycle, that is before the ``ctl_clk`` edge
       that ends cycle 2, drops the release with the rest of the write. A later reset leaves all three
       ``CLEAR`` bits to act.
   * - A release and a core reset
     - The core reset wins. After it the chunk is Empty and ``RELEASED`` is 0, whichever cycle of the
       reset the release reached the core in.

Revision 1
----------

Release 1.1 carries revision 1. Its ports, timing and registers are those of revision 2 except for
these fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Revision 1
     - Revision 2
   * - ``ID``
     - ``0x54474531``
     - ``0x54474532``
   * - ``STATUS`` bit 5
     - reads 0
     - ``RELEASED``
   * - ``CLEAR`` bit 2
     - ignored
     - ``RELEASE_CHUNK``

In revision 1 a chunk whose last job was not marked stays Loaded until a core reset, which also drops
every waiting job, the counters and the error bits.
