Release 1.3: the grade's timing views in context
================================================

Release 1.3 hands over the 120 MHz grade again with timing views that a
parent can time against without being kinder than the netlist. No layout
changed. The run of record is one ``make signoff THREADS=4`` in a clean
clone of commit 8df349d with an empty build folder and an empty HOME.

It ran 6,405 s (107 minutes), beside a CI run at lowered priority, the
checkout did not change while it ran, and make ended with success::

    SIGNOFF PASS mce_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mce_slice_120mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mce_slice_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mce_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mce_top_120mhz: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mce_top_eco1: 32 passed; not applicable: rebuilt, faults
    slice_transitions: PASS, 198 pins and corners within constraints/mce_slice/transitions_120mhz.csv on all four slices in func, shift, mbist
    handoff_parent_timing: PASS, no port kinder in the parent than 0.005 ns against sign-off and flat timing
    make exit 0

Every own check passed on releases 1.0, 1.1 and the grade. The final DEF,
the flow's final netlist and the sign-off netlist of all six levels equal
those of release 1.2's run of record (52da2c3) byte for byte. The hand-off
views of releases 1.0 and 1.1 equal theirs too, and the parasitics differ
only in the SPEF's date line. The grade's slice views in context, the top's
sign-off figures (all but the simulation time) and the parent check's
tables equal those of the trial runs below. The hand-off checks' output is
``runs/release_13_views_check.txt``.

Cause
-----

Release 1.2 listed two faults of its views as a miss. The slice views timed
their scalar check arcs at no transition on the slice pins, while the built
top drives them with up to 0.696 ns at slow (``u_slice0/vin_data[26]``) and
the slice's ``clk`` pin with 0.15 to 0.19 ns, so a path through a slice view
was up to 0.195 ns kinder in the top's sign-off than flat timing. The top
views gave each output arc one delay, the late one, so the AXI4-Lite
handshake outputs were 0.171 ns kind on hold in a parent at slow.

Fix
---

* Every input pin of both levels has a transition budget by corner
  (Gauze-MCE integration notes, section Transition budgets). The slice's is
  the range at each pin over the four instances in the built top, both
  edges and the three modes, measured by ``scripts/slice_transitions.py`` in
  the sign-off run of release 1.2 and committed as
  ``constraints/mce_slice/transitions_120mhz.csv``. The top's largest edge
  is sign-off's ``sg13g2_buf_4`` at the pin, its smallest the faster of
  ``sg13g2_buf_16`` driven at 0.0186 ns and ``sg13g2_buf_4``.
* The check arcs of both levels are timed with ``-max`` at the largest and
  ``-min`` at the smallest edge, which puts a setup arc's data pin at its
  largest edge and clk at its smallest, and a hold arc the other way round.
  Each input's largest edge is its ``max_transition``.
* The slice views in context (``make slice-120mhz-context``) are read by
  the top's sign-off, its views, its port budgets and the parent check. The
  top's layout keeps reading the views that the slice flow writes.
* The slice's output arcs are tables over clk's transition and the load,
  from models with clk at its smallest and largest edge. The first trial
  timed them at one edge per corner, as planned (largest at slow and typ,
  smallest at fast). That left the parent check failing on ``scan_out``
  setup at fast, up to 7.8 ps kinder than flat timing, and the top's
  sign-off 14.3 ps kinder than flat timing on hold at slow at the collector
  registers behind ``u_slice1``. With the tables both fell within 1.6 ps.
* The top views are a max and min pair by corner, equal but for the output
  arcs' tables. The min view's early tables are computed in the view
  session, and the late ones, computed the same way, equal the model's
  within 0.006 ps.
* The parent check reads the pair, compares the two files, fails a port
  class that has a check in flat timing and none in the parent, and holds
  the grade to 5 ps with no class allowance.

Transition budgets as measured
------------------------------

Slice pins, smallest to largest over the four instances, ns:

.. list-table::
   :header-rows: 1

   * - pin
     - slow
     - typ
     - fast
   * - ``clk``
     - 0.15115 to 0.19045
     - 0.12237 to 0.15459
     - 0.10778 to 0.13307
   * - ``vin_data[26]``
     - 0.38860 to 0.69619
     - 0.21666 to 0.40731
     - 0.13490 to 0.23568
   * - ``rst_n``
     - 0.14028 to 0.16221
     - 0.08810 to 0.10585
     - 0.06139 to 0.07371
   * - ``scan_in[0]``
     - 0.04347 to 0.07237
     - 0.02675 to 0.04500
     - 0.01747 to 0.02916
   * - ``scan_in[1]``
     - 0.04625 to 0.08755
     - 0.02832 to 0.05469
     - 0.01863 to 0.03576

On ``clk`` at slow ``u_slice1`` sees 0.157 ns and ``u_slice2`` 0.190 ns
(rise). The budget check passed in the run of record on all 198 pins and
corners, and failed on a budget narrowed at ``vin_data[26]`` at slow
(0.400 to 0.690 ns: 0.38860 ns at ``u_slice2`` below, 0.69619 ns at
``u_slice0`` above) and on one without ``clk`` at fast.

The first budget was rounded to the nearest 0.01 ps, and the top's sign-off
then failed its slew check at four ``vin_data`` pins of ``u_slice0`` at
slow, each at its own ``max_transition`` to the printed digit. Each end now
moves outward to the next 0.01 ps step, from the session's 1 fs figures.

Top inputs, rise and fall, largest and smallest, ns (``mce_top_CORNER_transitions.tsv``):

.. list-table::
   :header-rows: 1

   * - port
     - slow
     - typ
     - fast
   * - ``clk``
     - 0.2473, 0.2034 / 0.0757, 0.0682
     - 0.1445, 0.1124 / 0.0454, 0.0398
     - 0.0836, 0.0684 / 0.0279, 0.0252
   * - ``in_data[0]``
     - 0.0318, 0.0268 / 0.0228, 0.0254
     - 0.0196, 0.0167 / 0.0147, 0.0165
     - 0.0133, 0.0108 / 0.0106, 0.0108
   * - ``scan_in[0]``
     - 0.0389, 0.0321 / 0.0247, 0.0268
     - 0.0240, 0.0199 / 0.0159, 0.0174
     - 0.0161, 0.0129 / 0.0113, 0.0118
   * - ``s_axi_awvalid``
     - 0.0372, 0.0308 / 0.0242, 0.0265
     - 0.0231, 0.0192 / 0.0156, 0.0172
     - 0.0155, 0.0125 / 0.0112, 0.0117

The smallest fall equals the largest at the lightest pins (``in_data[0]``
at fast), where ``sg13g2_buf_4`` falls faster than ``sg13g2_buf_16``.

Arcs before and after
---------------------

Slice views, release 1.2 against release 1.3, rise (fall for the second
figure of the clock tree paths' pairs), ns:

.. list-table::
   :header-rows: 1

   * - arc
     - slow
     - typ
     - fast
   * - ``vin_data[26]`` setup
     - -0.77651 -> -0.57518
     - -0.52616 -> -0.43024
     - -0.38659 -> -0.34422
   * - ``vin_data[26]`` hold
     - 1.11085 -> 1.04461
     - 0.73411 -> 0.71721
     - 0.53080 -> 0.53023
   * - ``scan_in[0]`` setup
     - -0.57599 -> -0.61211
     - -0.43865 -> -0.47190
     - -0.38807 -> -0.41583
   * - ``scan_in[0]`` hold
     - 0.90885 -> 0.98824
     - 0.64275 -> 0.70292
     - 0.52430 -> 0.56755
   * - ``clk`` min clock tree path
     - 0.49857 -> 0.57926
     - 0.32090 -> 0.37770
     - 0.22467 -> 0.26477
   * - ``clk`` max clock tree path
     - 1.96600 -> 2.06276
     - 1.27155 -> 1.33942
     - 0.90290 -> 0.94928
   * - ``vout_data[17]`` clock to output at 1 fF
     - 2.89795 -> 2.99470 at the largest clk edge
     - 1.80966 -> 1.87753 at the largest
     - 1.21890 -> 1.25871 at the smallest, 1.26528 at the largest

The ``scan_in`` setup arcs fall because the slice's own clock latency,
which the arc holds, grows with the clk edge. Flat timing agrees (below).

Top views, release 1.2 against the release 1.3 pair, rise, ns:

.. list-table::
   :header-rows: 1

   * - arc
     - slow
     - typ
     - fast
   * - ``in_data[0]`` setup
     - -1.55488 -> -1.48452
     - -1.01766 -> -0.97760
     - -0.71335 -> -0.69243
   * - ``in_data[0]`` hold
     - 1.98778 -> 1.99279
     - 1.28954 -> 1.29194
     - 0.89933 -> 0.90040
   * - ``scan_in[0]`` setup
     - 0.49981 -> 0.53405
     - 0.19127 -> 0.19807
     - 0.00761 -> 0.00077
   * - ``scan_in[0]`` hold
     - 0.13922 -> 0.22684
     - 0.20528 -> 0.26977
     - 0.25601 -> 0.30133
   * - ``s_axi_awvalid`` setup
     - 2.64561 -> 2.71597
     - 1.34248 -> 1.38255
     - 0.70142 -> 0.72234
   * - ``s_axi_awvalid`` hold
     - 0.84516 -> 0.85265
     - 0.71511 -> 0.71905
     - 0.58790 -> 0.58981
   * - ``s_axi_awready`` clock to output at 1 fF, max / min view
     - 5.11762 -> 5.11762 / 4.75113
     - 3.20785 -> 3.20785 / 2.98540
     - 2.11623 -> 2.11623 / 1.98507
   * - ``s_axi_wready`` the same
     - 5.52704 -> 5.52704 / 5.18537
     - 3.44140 -> 3.44140 / 3.26245
     - 2.24608 -> 2.24608 / 2.15737
   * - ``s_axi_arready`` the same
     - 5.36330 -> 5.36330 / 4.90189
     - 3.34623 -> 3.34623 / 3.09702
     - 2.19287 -> 2.19287 / 2.06372

The top's setup arcs rise by the same amount on every stream and AXI4-Lite
input (0.070 ns at slow), the effect of clk at its smallest edge.

The grade top's sign-off on the new views
-----------------------------------------

Before the rest was built on them, the grade's top was signed off on the
slice views in context, first timing alone, then whole with the release
bars (SIGNOFF PASS). The worst slack by mode and corner, release 1.2's
sign-off (52da2c3) against the run of record, ns:

============  =====  ======  =======  =======
check         mode   corner  52da2c3  8df349d
============  =====  ======  =======  =======
setup         func   slow    +0.3953  +0.4246
setup         func   typ     +1.7817  +1.8105
setup         func   fast    +2.5175  +2.5429
hold          func   slow    +0.3085  +0.3085
hold          func   typ     +0.1729  +0.1729
hold          func   fast    +0.0833  +0.0833
setup         shift  slow    +0.8711  +0.8711
setup         shift  typ     +3.8680  +3.8680
setup         shift  fast    +4.6155  +4.6155
hold          shift  slow    +0.1382  +0.1382
hold          shift  typ     +0.1037  +0.1037
hold          shift  fast    +0.0572  +0.0572
setup         mbist  slow    +0.3953  +0.4246
setup         mbist  typ     +1.7817  +1.8105
setup         mbist  fast    +2.5175  +2.5429
hold          mbist  slow    +0.3085  +0.3085
hold          mbist  typ     +0.1729  +0.1729
hold          mbist  fast    +0.0833  +0.0833
============  =====  ======  =======  =======

The worst setup at slow moved from ``scan_in[0]`` to ``scan_in[1]``, both
into ``u_slice0``. The runs table's setup figure of ``mce_top_120mhz``
(``runs/signoff.csv``) was set to +0.424636 ns from the trial sign-off, so
that sign-off's record check holds it.

Only setup in func and mbist moved, at every corner, by the ``scan_in``
paths into ``u_slice0``, whose setup arcs now hold the slice's clock
latency at its real clk edge.

No path was listed for the views' pessimism, because no path through a
slice pin has less flat slack than the views' pessimism at its corner. At
slow the largest pessimism is 0.095 ns (hold at the stream inputs), against
a flat worst of +0.443 ns setup and +0.907 ns hold through a slice pin. At
fast, where hold is tightest, it is 0.028 ns, against +0.279 ns flat hold
through any ``vin_*`` pin and +0.343 ns through any ``vout_*`` pin. The
design's worst hold at fast, +0.083 ns, lies between two MBIST registers of
the top.

Paths through the slices against flat timing
--------------------------------------------

Each path was timed in copies of the top's sign-off sessions and in flat
timing of the same database and SPEF. ``make view-paths-120mhz`` rebuilds
the figures from the built grade into ``build/view_paths_120mhz``
(``summary.txt``, ``paths.csv``, ``registers_hold.csv``), with
``scripts/view_paths.py``, ``scripts/view_paths.tcl`` and
``scripts/view_paths_flat.tcl`` (``scripts/flat_timing.tcl`` with the path
queries). The release 1.2 copies are the grade's sign-off sessions with the
slice flow's views in place of the views in context, at func slow and fast.
The sign-off copies on the views in context reproduce their runs' worst
slack, and those on release 1.2's views release 1.2's worst setup
(+0.3953 ns at slow, +2.5175 ns at fast). The tables and the last column of
the register table below are those of the target; the first trial's column
is not rebuilt. The
difference is flat minus sign-off, so a negative figure means the views are
kinder than flat timing. Func, ns:

.. list-table::
   :header-rows: 1

   * - path
     - corner, check
     - release 1.2
     - release 1.3
   * - ``scan_in[0]`` to ``u_slice0``
     - slow, setup
     - +0.0481
     - +0.0120
   * - ``scan_in[1]`` to ``u_slice0``
     - slow, setup
     - +0.0545
     - +0.0271
   * - ``slice_reset_n_q`` to ``u_slice3/rst_n``
     - slow, setup
     - +0.0131
     - +0.0161
   * - through ``u_slice0/vin_data[26]``
     - slow, setup
     - -0.1954
     - +0.0476
   * - ``u_slice2/vout_data[17]`` to the collector
     - slow, setup
     - -0.1016
     - -0.0001
   * - worst through any ``vin_*``, any ``vout_*``
     - slow, setup
     - -0.1447, -0.1007
     - +0.0062, -0.0017
   * - ``scan_in[0]``, ``scan_in[1]``
     - slow, hold
     - -0.0636, -0.0682
     - +0.0168, +0.0107
   * - through ``u_slice0/vin_data[26]``
     - slow, hold
     - +0.1635
     - +0.0776
   * - ``scan_in[0]``, ``scan_in[1]``
     - fast, hold
     - -0.0375, -0.0387
     - +0.0057, +0.0041
   * - slice reset
     - fast, hold
     - -0.0227
     - +0.0034
   * - ``u_slice2/vout_data[17]`` to the collector
     - fast, setup
     - -0.0494
     - -0.0007
   * - worst through any ``vout_*``
     - fast, hold
     - +0.0444
     - +0.0006

Shift and mbist give the same figures at slow and fast, and typ lies
between. In shift neither timer finds a path from ``slice_reset_n_q`` to
``u_slice3/rst_n``.

Hold at every top register fed by a slice output: both timers find the same
207, the 192 ``pickup_data_q``, ``pickup_first_q`` and ``pickup_valid_q`` of
the collector, the 12 ``slice_fail_q`` and ``slices_idle`` of the MBIST
controller, each through its D pin. Sign-off less flat, ns (positive: the
views are kinder):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - one clk edge a corner (first trial)
     - tables over clk's transition
   * - func, slow
     - +0.0143, 105 registers over 5 ps
     - +0.0016, none
   * - func, typ
     - +0.0093, 104 over 5 ps
     - +0.0001, none
   * - func, shift and mbist, fast
     - -0.0005, none
     - -0.0001, none

The first trial's offsets followed each instance's clk edge: 11 to 14 ps
behind ``u_slice1`` (0.157 ns at slow) and about 0 behind ``u_slice2``
(0.190 ns, the largest edge).

The parent check
----------------

In the run of record the parent check passed at 5 ps with no class
allowance, against the top's sign-off and flat timing at every corner, on
842 port checks a corner. Largest port slack, parent minus sign-off /
parent minus flat timing, ns (``runs/release_13_views_check.txt``):

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - slow
     - typ
     - fast
   * - ``in_*``
     - setup
     - -0.0685 / -0.0685
     - -0.0384 / -0.0384
     - -0.0195 / -0.0195
   * - ``in_*``
     - hold
     - -0.0027 / -0.0027
     - -0.0019 / -0.0019
     - -0.0015 / -0.0015
   * - ``out_*``
     - setup
     - -0.0002 / -0.0002
     - +0.0000 / +0.0000
     - +0.0004 / +0.0004
   * - ``out_*``
     - hold
     - -0.0689 / -0.0689
     - -0.0389 / -0.0389
     - -0.0199 / -0.0199
   * - scan
     - setup
     - -0.0008 / +0.0015
     - -0.0006 / +0.0012
     - -0.0003 / +0.0012
   * - scan
     - hold
     - -0.0030 / -0.0030
     - -0.0020 / -0.0020
     - -0.0015 / -0.0015
   * - ``s_axi_*``
     - setup
     - -0.2526 / -0.2526
     - -0.1565 / -0.1565
     - -0.0980 / -0.0980
   * - ``s_axi_*``
     - hold
     - -0.2544 / -0.2544
     - -0.1573 / -0.1573
     - -0.0984 / -0.0984

Release 1.2's views had needed allowances of 0.11 ns (scan setup), 0.09 ns
(scan hold) and 0.18 ns (handshake hold).

The parent is nowhere kinder than 1.5 ps (``scan_out`` setup against flat
timing). Its pessimism, from ``mce_top_parent_pessimism.csv`` of the run of
record, largest by class at slow, ns:

.. list-table::
   :header-rows: 1

   * - class, check
     - largest
     - port
     - cause
   * - ``in_*``, setup
     - 0.069
     - ``in_data[82]``
     - the top view's check arcs, clk at its smallest edge
   * - ``out_*``, hold
     - 0.070
     - ``out_data[130]``
     - the min view's early output arcs
   * - scan, setup
     - 0.104
     - ``scan_in[9]``
     - the top view's check arcs, and 0.035 ns in the slice views inside
       the top's sign-off
   * - scan, hold
     - 0.071
     - ``scan_out[3]``
     - the min view's early output arcs
   * - ``s_axi_*``, setup
     - 0.271
     - ``s_axi_rdata[4]``
     - the top view's output arcs, through ``axi_clk_out``
   * - ``s_axi_*``, hold
     - 0.272
     - ``s_axi_rdata[0]``
     - the min view's early output arcs

A parent that reads only the max view of each corner is kind on hold at
``s_axi_wready`` (0.171 ns at slow), ``s_axi_arready`` (0.169 ns) and
``s_axi_awready`` (0.073 ns), and at no other output by more than 5 ps.

The check was seen to fail on the grade's pair with every hold arc taken
out of the three min views: the pair comparison found 510 differences. With
the max view read first, OpenSTA takes the missing hold arcs from the max
view with a warning (STA-1111), so the comparison, not the class check,
catches that pair. Timed alone, one view a corner without hold arcs, the
class check fails at every corner: class ``in_*`` has no hold check in the
parent, 131 ports in flat timing.

Not checked
-----------

* The path comparison takes the worst path per pin or register, not every
  path through it.
* A parent that reads the pair min view first drops the max view's extra
  arcs; the notes tell a parent to read the max view first, and no other
  order was timed.
* The top's transition budgets are derived, not measured in a chip; a chip
  must hold the smallest edges, which no Liberty attribute carries.
