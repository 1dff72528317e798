Top: first placements
=====================

Both runs placed ``gather_engine`` with the four slices as hard macros, read through the views that the
slice's clock-tree database gave, so every top figure here is an estimate. Timing is at SS with 5% OCV
and 35 ps setup uncertainty, ideal clocks and placement parasitics.

Run 1 failed the flow checks. The reorder buffer macros reached 16 nm outside the core, because
``place_macro`` moved them north onto the M4 track grid past the core edge that they were placed
against:

::

    FAIL: macro reorder/row_macro\[0\].rows/memory reaches outside the core
    reorder/row_macro\[0\].rows/memory fakeregfile_64x64 R0 152164 159936 160524 187936   (core yMax 187920)

The macro script now steps a macro back inside by whole tracks before it locks it. The same run's
worst setup slack, -124.3 ps, was on scan-enable pins only: the flow leaves ``scan_en`` free so that
shift paths get hold repair, and its own view then times ``scan_en`` into 10,703 SE pins. With
``scan_en`` held low, as the functional mode of sign-off times it, no path failed (+55.8 ps).

Run 2 passed the flow check and the floorplan check. Its worst functional paths:

::

    clock clk      worst slack    102.8 ps
    clock ctl_clk  worst slack    743.7 ps
    102.8  responses/val_valid[1]/QN              reorder/combiner/slot_data[331]/D
    110.3  expander/record_fifo/read_pointer[1]/QN expander/record_fifo/read_pointer[2]/D

.. list-table::
   :header-rows: 1

   * - Run
     - Cells placed
     - WNS, ``scan_en`` low
     - WNS / TNS, ``scan_en`` free
     - Result
   * - 1
     - 57,000
     - +55.8 ps
     - -124.3 ps / -42,671 ps
     - macros outside the core, flow check failed
   * - 2
     - 56,975
     - +102.8 ps
     - -47.4 ps / -5,993 ps
     - flow check and floorplan check pass

Not checked here: the clock tree, detailed placement and routing of the top. A trial global route of
run 2 (not part of the flow) overflowed in 85 gcells, 71 of them inside the notch on cells that global
placement had left there before legalization, and 14 in the gcell column that the notch's west edge
cuts on the fill pins.
