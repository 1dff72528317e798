ECO 1: chunk release, RELEASED and the revision ID on the top's spares
======================================================================

ECO 1 makes revision 2 of the top in metal alone, on the spare cells that release 1.1 placed. The
slice does not change. Its start is release 1.1's routed top after its own scripted ECO
(``build/gather_engine/results/asap7/gather_engine/eco/6_final.odb`` as ``make`` rebuilds it), and
its result is flow variant ``eco1`` of the top. Every figure here comes from the development build:
the ECO flow of commit ``bf67e76`` at 8 threads (22:06 to 22:13 UTC; the same script at 4 threads gave
byte-identical DEF files), and ``signoff run signoff/gather_engine_eco1.toml --record`` on it with the
patches of commit ``3d618ea`` (22:37 to 22:50 UTC, 10 threads), which gave::

    SIGNOFF PASS gather_engine_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

``make flat-timing-eco1``, ``make eco1-paths``, the spare checks, the scan shift simulation and
``make handoff-eco1`` ran on the same outputs.

The patch
---------

``eco/gather_engine_rtl.patch`` changes three modules and their wiring in the top:

- ``control_registers``: ``release_request``, the ``CLEAR`` write decode with bit 2, gated by the
  control reset as bits 0 and 1 are; ``STATUS`` bit 5 ``RELEASED``; ``ID`` ``0x54474532``.
- ``fill_router``: two ``clk`` registers sample the decode (``release_seen``, then ``release_pulse``,
  high in the cycle after the decode's two ``clk`` cycles), ``release_act`` from ``release_pulse``,
  the chunk state in Loaded and ``chunk_loaded`` gated by ``~release_act``, and the sticky
  ``RELEASED`` register.
- ``level_sequencer``: ``job_start`` brought out as a port.

``eco/gather_engine_bench.patch`` adds the release cases to the bench's ``chunks``, ``status`` and
``resets`` runs (specification and interface, section on revision 2). ``make eco1-copy`` applies
both to a copy under ``build/eco1/copy``, and ``make eco1-synth`` synthesizes it with the top's own
settings (``flow/gather_engine_eco1/config.mk`` only points the top's file list at the copy).

The plan decided the release in the first ``clk`` cycle of the decode. Two findings moved it. The
revision 2 bench failed its control reset case (review row Y5): a control reset asserted between the
first and the second ``clk`` edge of the decode dropped bits 0 and 1 and the write response while the
chunk was already released. A review of the edited netlist then found that the decode, gated by the
asynchronously asserted control reset, reached the D pins of the chunk state, ``chunk_loaded`` and
``RELEASED`` without a ``clk`` register between (row Y6). The release is now decided from
``release_pulse``, so that only two registers sample the decode, and both cases are covered.

Spares used
-----------

``flow/gather_engine_eco1/eco.tcl`` names each spare by its role and writes the list as
``eco1_spares.txt`` beside the results; ``scripts/spare_check --used`` checks it. 23 of the top's 760
spares: 20 gates and three flip-flops, in four clusters (c04 and c05 at the control registers, c00 and
c06 between them and the fill router).

.. list-table::
   :header-rows: 1

   * - Role
     - Spare
     - Cell
     - Function
   * - ``clear_select``
     - ``spare_c04_nor2``
     - NOR2x1
     - ``CLEAR`` selected and committed
   * - ``clear_select_n``
     - ``spare_c04_nand2``
     - NAND2x1
     - and no control reset, inverted
   * - ``release_request``
     - ``spare_c04_aoi22``
     - AOI22x1 (NOR2)
     - and ``write_data[2]``: the decode
   * - ``release_seen``
     - ``spare_c00_dff_0``
     - SDFHx1
     - decode one ``clk`` cycle later
   * - ``release_seen_q``
     - ``spare_c00_inv_1``
     - INVx2
     - its true output
   * - ``release_pulse_next``
     - ``spare_c00_and2``
     - AND2x2
     - second cycle of the decode
   * - ``release_pulse``
     - ``spare_c06_dff_0``
     - SDFHx1
     - cycle after the decode
   * - ``idle_loaded_n``
     - ``spare_c00_oai22``
     - OAI22x1 (NAND2)
     - not (Loaded and ``BUSY`` low)
   * - ``release_ready_n``
     - ``spare_c00_or2``
     - OR2x2
     - not (pulse and that)
   * - ``release_act``
     - ``spare_c00_nor2``
     - NOR2x1
     - and no ``job_start``: the release acts
   * - ``release_act_n``
     - ``spare_c00_inv_0``
     - INVx2
     - inverted
   * - ``loaded_next``
     - ``spare_c00_ao22``
     - AO22x1
     - Loaded's next state: held term gated, fill term kept
   * - ``chunk_loaded_next``
     - ``spare_c06_and2``
     - AND2x2
     - ``chunk_loaded``'s next state, gated
   * - ``empty_next``
     - ``spare_c06_or2``
     - OR2x2
     - Empty's next state, or the release
   * - ``released``
     - ``spare_c00_dff_1``
     - SDFHx1
     - ``RELEASED``
   * - ``released_kept``
     - ``spare_c06_nor2``
     - NOR2x1
     - ``RELEASED`` and no ``CLEAR`` bit 0
   * - ``released_next``
     - ``spare_c06_ao22``
     - AO22x1
     - or the release, and no core reset
   * - ``read_pending``
     - ``spare_c04_inv_0``
     - INVx2
     - read data loads
   * - ``read_id_n``
     - ``spare_c04_oai22``
     - OAI22x1 (NAND2)
     - not (``ID`` read)
   * - ``read_data_0``
     - ``spare_c04_and2``
     - AND2x2
     - read data bit 0 without the old ``ID`` bit
   * - ``read_data_1``
     - ``spare_c04_ao22``
     - AO22x1
     - read data bit 1 with the new ``ID`` bit
   * - ``read_released``
     - ``spare_c05_nor2``
     - NOR2x1
     - read data loads and ``RELEASED``
   * - ``read_data_5``
     - ``spare_c05_ao22``
     - AO22x1
     - read data bit 5 with ``STATUS`` bit 5

The existing nets that the patch taps were found by their function, evaluated against the
resynthesized patch from the same random register values, and chosen where their wiring stays on M5
and below. The first build tapped the ``STATUS`` select at a NOR5xp2 output and ran it 19.6 um, 289 ps
of slew at SS against a 320 ps limit (row Y7); the select is now taken at its buffer's output. The
held term and the fill term of Loaded's next state are kept apart because equivalence starts registers
from free values: with the fill term under the release gate too, the one-hot state with Loaded and
another bit set differed from the resynthesized RTL, and equivalence failed on ``chunk_state[1]``.

Nets and layers
---------------

54 nets changed: 20 new, 20 existing nets that gained or lost a pin (14 taps and the six register D
nets), 11 tie nets that lost a pin and three spare flip-flop outputs. The script took the wiring of
all 54 off, and ``flow/lib/eco_scratch_route.tcl`` routed them again in a scratch session from the
patched DEF, in which every other net was held as special wiring with its own shapes, on M2 to M5:
669.4 um of wire and 1,205 vias in 134 s, 0 violations. Top layer of the new wiring: M5 on 17 nets,
M4 on 29, M3 on 7, M2 on one. No M1 wire was drawn; M1 changes only at the landing of each VIA12.
``scripts/def_splice`` put the 54 nets' wiring into the patched DEF, and
``flow/lib/eco_load_routes.tcl`` into the patched database, whose DEF then equals the spliced DEF
byte for byte. The masks that change are M1 (via landings), V1, M2, V2, M3, V3, M4, V4 and M5.

.. image:: gather_engine_eco1.png

The picture (``make eco1-picture``, ``scripts/eco_picture``) shows the top's west corner from x = 2 to
76 um and y = 117 to 133 um: every metal from M1 to M5 after the ECO pale, the shapes that the ECO added
in the colour of their layer (M2 blue, M3 green, M4 violet, M5 orange), and the shapes that it took away
outlined in red, with the four clusters used and the fill router's state registers outlined. In that
window the ECO added 308 M2, 454 M3, 207 M4 and 23 M5 shapes (merged) and took away 120, 88, 9 and 1.

``[frozen]`` of ``gather_engine_eco1`` against the start (the ``--record`` run):

.. list-table::
   :header-rows: 1

   * - Figure or item
     - Result
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 54
   * - ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree``
     - 0 changes each
   * - M6, M7, M8, M9, V5, V6, V7, V8, V9
     - 0 changes each

Changed paths
-------------

``make eco1-paths`` (``scripts/eco_paths``) on release 1.1's sign-off run and on the ECO's, with each
run's own extraction: setup at SS and hold at FF into every register whose D the ECO moved and into
the used spare flip-flops (ps).

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - ``fill/chunk_state[0]``
     - +421.5
     - +291.2
     - +11.4
     - +53.0
   * - ``fill/chunk_state[1]``
     - +445.0
     - +347.8
     - +26.1
     - +45.1
   * - ``fill/chunk_loaded``
     - +602.3
     - +469.4
     - +40.9
     - +82.1
   * - ``registers/axil_rdata[0]``
     - +687.4
     - +630.0
     - +27.7
     - +47.1
   * - ``registers/axil_rdata[1]``
     - +619.0
     - +526.5
     - +29.4
     - +62.0
   * - ``registers/axil_rdata[5]``
     - +781.4
     - +668.4
     - +43.0
     - +74.1
   * - ``spare_c00_dff_0`` (``release_seen``)
     - no path
     - +566.9
     - no path
     - +40.8
   * - ``spare_c06_dff_0`` (``release_pulse``)
     - no path
     - +533.8
     - no path
     - +42.4
   * - ``spare_c00_dff_1`` (``RELEASED``)
     - no path
     - +528.4
     - no path
     - +70.9

The setup margins fall by 57 to 133 ps, because the next-state nets now run from the fill router at
about x = 71 um out to c00 and c06 at 52 to 58 um and back, and stay above 290 ps, so no spare buffer
was needed. The new paths across ``ctl_clk`` and ``clk`` are timed in one ``clk`` period.

Worst paths of the ECO's top (``scripts/path_summary`` on the ``--record`` run) are release 1.1's:
setup SS ``off_tready`` to ``packer/off_port/skid_data[125]``, ``[129]`` and ``[130]`` at +15.4,
+15.6 and +16.3 ps (release 1.1: +15.5, +15.7, +16.4), each through ``hold8996`` (HB4xp67, 123.1 ps);
hold SS ``fill_data[49]`` to ``fill/beat_data[49]`` +21.8 ps (+22.0); hold FF
``sequencer/input_fifo/beats/entries[43]`` to ``reorder/combiner/slot_data[1744]`` +7.8 ps (+7.8).
Flat timing across the slices and the ECO's top (``scripts/flat_timing``): slow setup +5.0 ps, hold
+22.9 ps; fast setup +290.2 ps, hold +7.6 ps; ``ctl_clk`` to ``clk`` setup 382.1 ps at slow, hold
25.2 ps at fast.

Other checks
------------

- Spare check with the ECO's list: SPARES PASS, 40 clusters, 760 cells, 23 used by the ECO, each listed
  with what its output now drives. Its failing case (``make spares-broken-eco1``) uses one more spare
  without naming it and moves one named spare's input, and the check reports both.
- ``make splice-broken-eco1``: the splice fails when the scratch route's DEF lacks a changed net.
  ``scripts/eco_paths`` fails on a sign-off folder without its netlist, and ``scripts/eco_picture`` on a
  missing GDS (both seen once).
- Scan shift simulation through the top and the slices on the ECO's netlist (Verilator): PASS, 9
  chains, 17,961 scan flops, the three used spare flip-flops among them in their original places.
- ``make handoff-eco1``: revision 2's views in ``build/handoff/eco1`` (GDS, netlists, SPEF at SS, TT
  and FF, SDC, LEF, Liberty at slow, fast and typical, the spare list and the change list
  ``eco1_spares.txt`` and ``eco1_nets.txt``), 2 minutes 19 seconds, the top's folder 420 MB.

What failed or went unchecked
-----------------------------

- The first sign-off of the first ECO build (release in the first cycle) failed its bench, gate-level
  runs, coverage and mutants on the control reset case of row Y5; every layout and timing check
  passed.
- The metastable window of the control reset at ``release_seen`` and ``release_pulse`` is not
  simulated; the bench asserts the reset in each cycle around the write.
- The patched RTL's rule that a release in the cycle of a clear of ``RELEASED`` leaves it set cannot be
  reached through the one AXI4-Lite port, since a write's bit-0 pulse never meets a release cycle; a
  mutant there would survive every bench.
- Release 1.1's scan test patterns no longer fit the chains that hold the used spares or observe the
  changed registers; new patterns are not part of this project.
