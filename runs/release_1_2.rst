Release 1.2: clean-checkout build and sign-off
==============================================

Release 1.2 rests on one ``make signoff`` at 8 threads (``NUM_CORES=8``) in a clean clone of commit
``b879d7e`` with an empty build folder, started at 22:50:06 UTC and ended at 02:02:41 UTC with exit
0 (3 hours 13 minutes), with no stop, restart or step run by hand. The checkout did not move during the
run. It rebuilt both levels of release 1.1 from their unchanged sources, signed them off as before, ran
ECO 1 on the rebuilt top and signed off ``gather_engine_eco1``. Its sign-off runs are those of ``make
signoff``, without ``--record``, so their ``record`` checks held every main figure to
``runs/signoff.csv``: release 1.1's rows, and the ``gather_engine_eco1`` rows that the development
build recorded (``runs/eco1.rst``). ``signoff run --release`` on ``gather_engine_eco1`` ran beside the
last steps, from the moment the ECO's layout and the patched copy's synthesis were written, and
``make handoff`` ran afterwards on the same build folder (02:05 to 02:09, exit 0): release 1.1's views
in ``build/handoff/gather_slice`` and ``build/handoff/gather_engine``, and revision 2's in
``build/handoff/eco1`` with the ECO's change list (the top's folder 420 MB, manifest verdict PASS).

.. list-table::
   :header-rows: 1

   * - Time (UTC)
     - Step
   * - 22:50 to 23:48
     - slice flow (detailed route to 23:39), slice ECO and the slice's views
   * - 23:48 to 23:57
     - beside the top's flow: the slice's sign-off run, its scan shift simulation and Vt report, the
       four-state reset check, the request latency and queue fill checks, the slice's spare check and
       its failing case; all passed
   * - 23:48 to 01:01
     - top flow against the final slice views: synthesis (to 23:50), placement (to 00:01), clock tree
       (to 00:07), global route (to 00:14), detailed route (00:14 to 00:56), fill, final report
   * - 01:01 to 01:23
     - top ECO (slew and hold)
   * - 01:23 to 01:40
     - the top's sign-off run, beside its scan shift simulation, Vt report and spare check, and beside
       ECO 1 (01:23 to 01:31: the edit, the scratch route of 54 nets in 179 s with 0 violations, the
       splice, the load, the report and GDS steps) and the patched copy's synthesis (to 01:32)
   * - 01:40 to 01:41
     - flat timing of release 1.1's levels
   * - 01:41 to 02:03
     - ``gather_engine_eco1``: its sign-off run, beside the scan shift simulation on the ECO's netlist,
       the Vt report, the spare check with the ECO's list and its failing case, and the splice's failing
       case; then flat timing across the slices and the ECO's top, and the changed paths' slack
   * - 01:37:54 to 01:59:50
     - ``signoff run signoff/gather_engine_eco1.toml --release`` at 6 threads, by hand beside the run

The build repeated the development build exactly: the final DEF files and netlists of both release 1.1
levels and of the ECO's top are equal byte for byte to the development build's, and the ECO's scratch
route drew the same 669.4 um of wire and 1,205 vias.

Verdicts
--------

::

    SIGNOFF PASS gather_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (make signoff, 23:57)
    SIGNOFF PASS gather_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults                 (make signoff, 01:40)
    SIGNOFF PASS gather_engine_eco1: 31 passed; not applicable: antenna, rebuilt, faults                   (make signoff, 01:58)
    SIGNOFF PASS gather_engine_eco1: 31 passed; not applicable: antenna, rebuilt, faults                   (--release, 01:37 to 01:59)

Figures
-------

Figures of ``gather_engine_eco1`` from the ``make signoff`` run (the ``--release`` run gave the same),
beside release 1.1's top from the same build. WNS is the worst of register and output setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 top
     - Release 1.2 top (revision 2)
   * - Setup WNS SS / TT / FF (ps)
     - +15.5 / +215.9 / +283.2
     - +15.4 / +216.1 / +283.3
   * - Hold SS / TT / FF (ps)
     - +22.0 / +14.3 / +7.8
     - +21.8 / +14.4 / +7.8
   * - Flat timing slow setup / hold (ps)
     - +3.6 / +22.9
     - +5.0 / +22.9
   * - Flat timing fast setup / hold (ps)
     - +290.2 / +7.6
     - +290.2 / +7.6
   * - ``cells_added`` / ``removed`` / ``resized`` / ``moved``
     - 
     - 0 / 0 / 0 / 0 (``[frozen]`` 15 of 15, ``nets_rerouted`` 54)
   * - Synthesized cells (``synth_cells``)
     - 51,690
     - 51,488 (the patched copy)
   * - IR drop VDD / VSS
     - 1.48% / 1.63%
     - 1.48% / 1.63%
   * - Power at TT on the workload
     - 151.8 mW
     - 151.8 mW
   * - Mutants, control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20 (patched RTL)
   * - Coverage lines / branches
     - 99.7% / 99.2%
     - 99.7% / 99.2% (patched RTL)
   * - Spares used
     - 
     - 23 of 760 (20 gates, 3 flip-flops, clusters c00, c04, c05, c06)

The changed paths' slack (``make eco1-paths``) equals ``runs/eco1.rst``'s table, setup at SS from
+291.2 ps (``chunk_state[0]``) and hold at FF from +40.8 ps (``release_seen``). The spare check with the
ECO's list (23 used), its failing case, the splice's failing case, the Vt report and the scan shift
simulation through the chains that hold the used spare flip-flops (9 chains, 17,961 scan flops) passed
in the run.

What failed or went unchecked
-----------------------------

- ``--release`` for ``gather_slice`` and ``gather_engine`` was not run again on this build: release 1.1's
  levels repeated byte for byte and passed ``make signoff``, and their ``--release`` runs are release
  1.1's (``runs/release_1_1.rst``).
- The open rows of release 1.1 stand: the top's setup margin at SS (+15.4 ps in sign-off, +5.0 ps flat)
  short of the +20 ps aimed at, slice 3's late clock, the slice's hold cells, the three surviving
  mutants, the flat timing's warnings for open spare-gate outputs.
- The metastable window of the control reset at ``release_seen`` and ``release_pulse`` is not
  simulated, and a ``ctl_rst_n`` edge in it can still split ``CLEAR`` bits 0 and 1 from bit 2, as it
  could split bits 0 and 1 in revision 1 (review row Y6).
- The rule that a release in the cycle of a clear of ``RELEASED`` leaves it set cannot be reached
  through the AXI4-Lite port, so no bench case or mutant judges it.
- Release 1.1's scan test patterns do not fit revision 2's changed registers and used spares.
