120 MHz grade: sign-off's capacitance in the flow
=================================================

Sign-off extracts each layout with the kit's nominal rules
(``IHP_rcx_patterns.rules``) and times it with the capacitance scaled by
corner, which its SPEF files carry in their unit line::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    slow_1p08V_125C.spef   *C_UNIT 1.12 PF
    fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

The flow estimated and extracted with the nominal values, so it repaired
wire-bound paths against delays that sign-off reads longer at the slow
corner. Only the top's post-route timing ECO stage timed the slow corner
with the scale, as a last guard.

Fix
---

``flow/parasitics.tcl`` gives two procedures that every slice and top
stage now uses in place of the platform's ``setRC.tcl`` and ``read_spef``:

* ``set_flow_rc`` sources ``setRC.tcl`` and then sets each layer's and each
  wire type's capacitance times the corner's scale with ``-corner``, for
  every loaded corner that the scale names. Placement, clock tree, repair
  and global route estimate with it.
* ``read_flow_spef`` reads an extracted SPEF at each loaded corner, through
  a copy whose unit line carries the corner's scale. The hold ECO, the slew
  and antenna stage, the final reports and the slice's view session read the
  routed extraction so.

The scale is the setting ``MCE_RC_SPREAD``, which only the grade gives
(``slow 1.12 fast 0.88``, ``G120_RC_SPREAD`` in ``flow/grade_120mhz.mk``).
Unset, both procedures do exactly what the platform's files did, and
releases 1.0 and 1.1 build as before. The fast corner takes sign-off's 0.88
too, so that hold repair and the fast view see the same wires as sign-off.
The top's timing ECO stage keeps its own 1.12, so it stays the last guard
for every release.

Flow against sign-off
---------------------

Worst setup at the slow corner, in ns, on the same database. The slice's
flow figure is the final stage's core_clk group (the flow's constraints);
sign-off's is func. The top's flow figure is the timing ECO stage's check in
func, which times the mode's own constraints.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - flow
     - sign-off
     - flow less sign-off
   * - slice
     - 672f32e
     - +0.49
     - +0.279
     - +0.211
   * - slice
     - run 4
     - +0.44
     - +0.442
     - -0.002
   * - top
     - 672f32e
     - +0.2068
     - +0.1740
     - +0.0328
   * - top
     - run 4, check as built
     - +0.4664
     - +0.3953
     - +0.0711
   * - top
     - run 4, check with the SPEF read first
     - +0.3953
     - +0.3953
     - 0.0000

On the slice the scale closed the gap. On the top it did not, and the cause
was the order of the check's commands. The top's SDC counts every port
budget from the register nearest the mean clock arrival (``at_mean_arrival``
in sign-off's SDC library). The check read the SDC before the SPEF, so that
register was chosen from arrivals without wire parasitics. Sign-off reads
the SPEF first. A session on run 4's database that extracted as the check
does gave the same SPEF as sign-off's, line for line, and +0.4664 ns with
the SDC first and +0.3953 ns with the SPEF first, sign-off's figure to the
digit. The check and the top's final reports now read the SPEF first. On
run 4 and on release 1.0 the check reads no miss either way, so neither
layout changes (release 1.0's check reads +0.2934 ns as built).

The timing ECO stage's check on run 4 found nothing to repair::

    timing_eco: eco, func, worst setup 0.4664 ns, 0 endpoints miss
    timing_eco: eco, mbist, worst setup 0.4664 ns, 0 endpoints miss
    timing_eco: eco, shift, worst setup 0.8711 ns, 0 endpoints miss

The slice stages still read their SDC before the SPEF (final, hold ECO, slew
and antenna stage, views). Changing that would move release 1.0's hold ECO,
so it was left. It made no difference above 10 ps on the slice's worst
setup. The view session replaces the port delays before it times the arcs
(``flow/view_ocv.tcl``), so its figures do not depend on the reference.

The flow's own final report of the top times ``scan_en`` at core_clk,
which the flow's constraints leave free so that shift paths get repaired,
and reads -0.674 ns on ``scan_en`` into ``u_slice3`` (672f32e: +0.267 ns
at the end, and -0.464 ns at global route on ``test_mode``, which the flow
leaves free for the same reason). Every sign-off mode holds ``scan_en`` and
``test_mode`` by case analysis or times them at scan_clk, so neither is a
path of any mode. The figure moved because the grade's slice views now
carry the derates on the 4.6 ns setup arc of ``scan_en``.
