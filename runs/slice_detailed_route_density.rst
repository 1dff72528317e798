Slice: detailed routing stopped on a crowded channel
====================================================

Run 4 of ``gather_slice`` went from a clean global route into detailed routing, which was stopped
after three iterations because it was converging slowly:

::

    [INFO DRT-0199]   Number of violations = 5601.      (0th iteration, 17 min, 6.1 GB)
    [INFO DRT-0199]   Number of violations = 1459.      (1st iteration, about 19 min)
    [INFO DRT-0199]   Number of violations = 1193.      (2nd iteration, about 22 min)

The cell area in 5 um bins of the global-route database showed the logic packed into the northern part
of the channel between the banks at 60 to 94% (23.5 of 25 um\ :sup:`2` and 595 pins in the worst bin),
while the channel's south end was nearly empty. Global placement at a density of 0.55, then the tree,
563 hold buffers and the repairs had filled the part nearest the pins. The violations were mostly M2
end-of-line and M3 spacing, as in any dense ASAP7 region.

The fix for run 5 is a placement density of 0.50 with one site of padding in global and detailed
placement, rerun from global placement.

Run 5, with the fix, converged:

::

    [INFO DRT-0199]   Number of violations = 5021.
    [INFO DRT-0199]   Number of violations = 903.
    [INFO DRT-0199]   Number of violations = 895.
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0199]   Number of violations = 4.

The run had not finished its last iterations when this record was written, so its final count, the
routed slack and the GDS are not recorded here.
