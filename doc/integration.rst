Integration notes
=================

These notes are for the team that places the gather engine in a query pipeline. The interface
document gives the behaviour at the ports, and the specification gives the design behind it.

Neighbours
----------

The filter stage drives the selection stream, the decompressor drives the fill port, and the column
writer takes both output streams. Each of them must follow three rules that the engine cannot check.

* The filter stage marks the last job on each chunk with ``sel_tuser`` on that job's ``sel_tlast``
  beat. Until such a job ends the chunk stays loaded and the fill port stays closed.
* The decompressor sends a whole chunk as one burst ending with ``fill_last``, in ascending order and
  in whole bank words. A chunk can be loaded one array at a time only if ``fill_last`` is held back
  to the last beat of the last array.
* The column writer accepts each output stream without waiting for progress on the other. A writer
  that takes the whole last-level offsets packet before it raises ``val_tready``, or the whole value
  packet before it raises ``off_tready``, deadlocks the engine once its reorder buffer is full.

Clocks and resets
-----------------

``ctl_clk`` must come from the same source as ``clk``, divided by two, with its rising edges on
rising edges of ``clk``. The engine times the two clocks as one synchronous pair, and its clock
trees are balanced against each other at its ports. A ``ctl_clk`` that is generated elsewhere or
shifted in phase is not supported.

Both resets are asynchronous and active low, and each must be held for at least four cycles of its
own clock with both clocks running. Either domain can be reset alone.

Scan
----

The engine has nine scan chains. Chain 0 holds the ``ctl_clk`` flip-flops, and chains 1 to 8 hold
``clk`` flip-flops, each a top-level segment followed by one chain of one slice. ``scan_en`` also
drives the test enable of every clock gate. In shift mode both clocks run at 100 MHz.

Physical views
--------------

The hand-off views of each level are built by ``make views``: the routed database's GDS, the LEF
abstract, Liberty timing models for the slow, typical and fast corners, the netlist, the SPEF and the
SDC of each mode. The outline has a notch in its northeast corner for the decompressor, and the fill
pins sit on the notch's inner edges.

The engine routes signals on M1 to M7. M8 and M9 carry power, and the chip grid connects to the
engine's M9 straps.
