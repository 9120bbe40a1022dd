mce_slice_low_power run 6 and mce_top_low_power run 4: the clock tree's leaves
================================================================================

Slice run 5 met its own goal by 5.5 uW and left the block at 213.44 mW
against 212.0 mW (top run 3). This record gives the cause that the power
report showed, the change made for it, its measured gain and what else the
runs changed on the way.

Cause: the tree's leaf buffers
------------------------------

Sign-off's power table of slice run 5 (``build/signoff/mce_slice_low_power``
of that run, ``power/instances.tsv``), summed by cell and by name:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - power (mW)
   * - ``sg13g2_sdfrbpq_1`` (registers)
     - 2,718
     - 12.270
   * - ``sg13g2_buf_16`` leaves of the register tree (``clkbuf_leaf_*``)
     - 216
     - 4.939
   * - ``sg13g2_buf_16`` upper levels of the register tree
     - 78
     - 2.633
   * - ``sg13g2_buf_1`` placement and repair buffers (``place*``)
     - 3,670
     - 2.871

The tree builder was given ``-buf_list {sg13g2_buf_4 sg13g2_buf_8
sg13g2_buf_16}`` and drove every leaf cluster of up to eight registers with
a buf_16, 22.9 uW each, whose own internal power on each clock edge far
exceeds that of the eight clock pins it drives.

Trial on run 5's routed slice
-----------------------------

The leaves were swapped in a session on run 5's final database with
sign-off's typical SPEF and workload activity (trial only, no new routing),
and the power summed as sign-off's power check does:

.. list-table::
   :header-rows: 1

   * - leaves
     - slice power (mW)
   * - buf_16 (run 5)
     - 49.9945
   * - buf_8
     - 47.806
   * - buf_4
     - 46.629
   * - buf_4, and buf_8 for the 78 upper buffers
     - 45.856

At the slow corner, with run 5's slow SPEF and sign-off's effective SDC, the
largest clock slew at a register pin went from 111 ps to 115 ps with buf_4
leaves, and the latest register clock arrival from 2.592 to 2.610 ns. The
buf_8 upper levels added another 0.19 ns of insertion delay, so they were
left to the builder. The slice flow now passes ``-sink_clustering_buffer``
where ``SLICE_CTS_SINK_BUFFER`` is set; the derivative sets sg13g2_buf_4
(``flow/lowpower.mk``), and the other releases leave it unset.

Slice run 6
-----------

Run 6 is run 5 with buf_4 leaves, from synthesis to GDS and views (``make
slice-lowpower``). Its global-route stage stopped twice before it finished,
both times in the removal of the rebuffer chains (flow/mce_slice/global_route.tcl):

* First, ``remove_buffers`` updated the merged nets' parasitics from their
  old global routes and stopped with GRT-0267 (disconnected segments). Run 5
  had got through the same code because no merged net kept a segment.
* With the removal inside an incremental route, the route ended with
  overflow (GRT-0116) and the slack read -3.75 ns before repair.

The stage now switches to placement estimates before the removal and routes
every net anew after it: 0 overflow, and -0.375 ns before the repair that
follows, -0.34 ns at the end of the stage (run 5: -0.27 ns).

Top run 4
---------

Top run 3's layout fails the project's channel check (``make
checks-lowpower``, run on top run 3 and slice run 5 for the first time): hold
repair had legalised nine ``sg13g2_dlygate4sd3_1`` delay cells for the
pickup registers into the channel rows beside the slices, where the
specification allows only repeaters and clock buffers::

  hold3711 (sg13g2_dlygate4sd3_1) at (2172.00, 1149.12) um
  check_channel: 9 logic cells in the channel beside the slices
  check_channel: FAIL

Where ``TOP_CHANNEL_PLAIN`` is set (the derivative), the top's hold stage
locks the cells already in the channel rows beside the slices and blocks
those rows while it repairs, so that new cells go to the spine. Rows between
a slice and the die edge stay open: a delay cell on ``scan_in[16]`` must
stand by its pin there, 880 um from the spine. Repeated from top run 3's
tree, the stage inserted the same 390 and 47 cells, with hold at +0.101 and
+0.100 ns and setup after hold repair at -0.740 ns as before, and the
channel check passed on its result.

Results
-------

Slice run 6 was signed off with ``--record`` (``make slice-lowpower-signoff
SIGNOFF_BARS=--record``, without the release bars)::

  SIGNOFF PASS mce_slice_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top run 4 (``make top-lowpower``) was built on slice run 6's views and
signed off first on them, for the slice's transition budget (``make
transition-budget-lowpower``, which wrote
``constraints/mce_slice/transitions_lowpower.csv``), and then on the slice
views in context (``make slice-lowpower-context``), with ``--record``. Every
check passed but ``goals``, which failed only because the pending row of
the block's power goal no longer had anything to excuse::

  fail pending/power_mw: nothing fails under the pending row mce_top_low_power:goals:power_mw: remove the row

The row was removed and the top signed off again on the same layout, with
``--record``::

  SIGNOFF PASS mce_top_low_power: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice run 5 / top run 3
     - slice run 6 / top run 4
   * - slice setup and hold, sign-off
     - +0.351 and +0.058 ns
     - +0.457 and +0.070 ns
   * - slice macro clock tap, slow and fast
     - 0.942 and 0.402 ns
     - 0.958 and 0.396 ns
   * - slice utilization
     - 46.43%
     - 46.0%
   * - slice static IR drop
     - 0.113%
     - 0.085%
   * - top setup and hold, sign-off
     - +0.351 and +0.076 ns
     - +0.396 and +0.093 ns
   * - top static IR drop
     - 0.224%
     - 0.214%
   * - slice workload power
     - 49.9945 mW
     - 46.4984 mW (goal 50.0)
   * - block workload power
     - 213.436 mW
     - 199.426 mW (goal 212.0)

Power after
-----------

By group, from ``make power-breakdown-lowpower`` on the two sign-off runs
(scripts/power_breakdown.py, which matched sign-off's totals to the last
digit at both levels):

.. list-table::
   :header-rows: 1

   * - slice group (mW)
     - release 1.1
     - slice run 5
     - slice run 6
   * - macros
     - 25.886
     - 15.240
     - 15.240
   * - registers
     - 11.344
     - 12.638
     - 12.574
   * - clock gates, buffers and inverters
     - 7.856
     - 9.311
     - 5.977
   * - combinational logic
     - 10.544
     - 12.806
     - 12.708
   * - total
     - 55.630
     - 49.995
     - 46.498

The leaves saved 3.33 mW of the clock tree and 0.16 mW elsewhere (the
buf_4 inputs load the upper levels less, and the run's repairs differ), 3.50
mW a slice in all, within 0.13 mW of the trial on run 5's layout. The
block's 199.426 mW in top run 4 is four slices at 46.498 mW and 13.433 mW
of the top's own (clock tree 5.699, distributor 2.672, collector 1.750,
layout buffers 2.427, MBIST controller 0.391 mW); in top run 6, with its
extra delay cells, 199.470 mW and 13.477 mW of its own (clock tree 5.703,
distributor 2.678, collector 1.750, layout buffers 2.461, MBIST controller
0.390 mW). Against release 1.1's 235.4 mW the block
draws 15.3% less. The top's own tree has the same buf_16 leaves; it was not
changed, since the goal is met without it.

The added logic still costs 5.0 mW a slice against its budget of 0.2 mW
(``runs/lowpower_3_slice_run.rst``); the clock tree's leaves pay for it.
The wrapper's clock gates (0.27 mW a slice in the trial of run 3) stay out.

Top run 5: the slices' output budgets
-------------------------------------

The hand-off views (``make views-lowpower``, run for the first time on top
run 4) stopped at the check of the slice's port budgets at its four
placements (scripts/handoff_slice_placements.py)::

  handoff_slice_placements: FAIL, 1191 budgets exceeded (all in build/views_lowpower/mce_slice_placements.csv)

Every one of them is a ``vout_data`` output (and ``vout_valid`` of
``u_slice0`` at fast), in every mode. The slice's output budget lets its data
change 0.05 ns before its early clock, the mean insertion less 5%, and the
top's hold on these pins was short of it by up to 0.162 ns at slow, 0.086 ns
at typical and 0.075 ns at fast. The top's sign-off passed them, because it
times the slice's view, whose clock-to-output is longer than the budget; the
grade's top held the same budgets with 0.03 ns or more to spare. The
derivative's slice has a longer insertion (a mean of 2.12 ns at slow, with
eight delay buffers ahead of its register tree to keep the macros' clock
tap), and its 5% weighs more.

Where ``TOP_SLICE_OUTPUT_HOLD_MARGIN`` is set (0.35 ns for the derivative),
the top's hold stage repairs the paths from the slices' ``vout_*`` pins a
second time to that margin, with every other hold check set aside for that
repair alone (false paths for hold, unset afterwards). At the fast corner it
found 194 such endpoints and inserted 195 delay cells; at the slow corner
none was left to repair.

The first copy of top run 5 stopped in the antenna ECO after routing: the
diode for a delay cell among the east pickup registers (``hold3842``) found
no site, because the fill freed beside it lay in pieces narrower than a
diode (DPL-0036). Where the legaliser fails, the stage now puts each diode
into the nearest run of abutting fill cells at least as wide as itself,
within three rows of its gate; a stage whose diodes legalise at the first
attempt, as in every earlier top, is unchanged.

Top run 5's first sign-off on the views in context failed ``electrical``:
53 slice input pins over the ``max_transition`` that the views in context
take from the transition budget, the worst ``u_slice0/vin_data[19]`` at
0.673 ns against 0.556 ns at slow. Its driver and loads stand where they
stood in run 4; the route differs. Between the two runs the largest
transition at a slice pin moved by -0.060 to +0.117 ns at slow, all on the
long drop-register nets of the west slices. The budget was written again
from run 5's sign-off (``make transition-budget-lowpower``), the views in
context rebuilt on it, and the top signed off again.

Top run 5 was then signed off on the rebuilt views in context with
``--record``::

  SIGNOFF PASS mce_top_low_power: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.358 ns, hold +0.085 ns, a static drop of 0.214%, 162,665 um2
of cells (run 4: 159,703) and the block at 199.476 mW.

Top run 6: each output to its own budget
----------------------------------------

The budget check at the four placements, run directly on top run 5's
sign-off, failed the other way: 120 outputs of the east slices used up to
2.845 ns of their 2.2 ns maximum at slow, while every minimum held. The
single margin of 0.35 ns at fast had delayed outputs whose budgets held
already, by up to 0.66 ns at slow. The hold stage now takes the slice's
mean insertion by corner (``LP_SLICE_INSERTION``, sign-off's
``clock_arrival_core_clk_func`` figures of slice run 6: 2.029, 1.291 and
0.886 ns) and gives each endpoint behind a slice output the hold margin at
which its pin's budget holds with 0.05 ns to spare: the view's delay from
``clk`` to the pin, less 0.95 times the insertion, less 0.05 ns. At fast on
run 5's tree that asked for 0.15 to 0.46 ns and inserted 201 delay cells in
eight steps of 0.05 ns; the slow session then found nothing short of its
margins that it could repair.

Top run 6 was built with this stage (``make top-lowpower``), the transition
budget written again from it and the views in context rebuilt. The budget
check at the four placements, run directly on its sign-off, still fails on
the same side::

  handoff_slice_placements: func slow: u_slice3/vout_data[4] uses 2.756 ns of its 2.200 ns maximum
  handoff_slice_placements: FAIL, 120 budgets exceeded (all in build/scratch_place/placements.csv)

Every minimum holds now, at every corner and placement; 120 maxima of the
east slices' ``vout_data`` at slow do not (up to 2.811 ns, 40 pins in each mode). The cause is the stage's own
estimate. At the tree stage, with placement parasitics, the flow puts
``u_slice3/clk`` at 0.793 ns and the clock of its pickup register
``u_collector.gen_lane[3].pickup_data_q[4]`` at 2.137 ns at fast, 1.344 ns
apart; on the routed top with the flow's own fast SPEF they are 0.478 and
1.450 ns, 0.972 ns apart. The hold stage, which must add its delay before
routing, thus takes the capture 0.37 ns later than it is at fast (slow
was not measured), and overshoots on the east slices. The window of
these outputs is narrow at slow (the slice's budget allows -0.05 to
2.2 ns, and run 4's top used -0.17 to 2.0 ns on the east slices), so a
repair aimed at the minimum needs a timing that agrees with sign-off. The
next attempt is a hold ECO on the routed top with sign-off's parasitics, as
the slice's hold ECO does. Top run 6 stands as the candidate: its hold
repairs every minimum, and its sign-off on the views in context, with
``--record``, passes::

  SIGNOFF PASS mce_top_low_power: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.391 ns, hold +0.075 ns, a static drop of 0.214%, 162,784 um2
of cells and the block at 199.470 mW.

Own checks and gate-level runs on slice run 6 and top run 6
-----------------------------------------------------------

``make checks-lowpower`` passed every check: flat timing in the three modes
at slow and fast, the IR split, the scan shift of every chain, the
four-state reset, the slice's utilization (46.0%, window 42% to 47%) and
chains, the channel (no logic beside the slices), TopMetal2 spacing and
both levels' floorplans against release 1.0. ``make
strict-antenna-lowpower`` passed on the GDS of top run 4 and of top run 6
(no marker). In ``make -k views-lowpower``, the transition check passed
(198 pins and corners within the budget) and the parent check passed (no
port kinder in the parent than 0.005 ns against sign-off and flat timing,
with no class allowance); the budgets at the four placements failed as
above, so the hand-off folder was not written.

Gate-level runs with back-annotated delays on the two sign-off netlists
(scripts/atspeed_sim.py, ``build/atspeed_lowpower``):

.. list-table::
   :header-rows: 1

   * - run
     - slow_1p08V_125C
     - fast_1p32V_m40C
   * - ``mbist_fault``, bank fault 15
     - PASS, 412 s
     - PASS, 403 s
   * - ``mbist_fault``, mask ff7fff
     - PASS, 410 s
     - PASS, 395 s
   * - shift of 18 chains, 1,508 cycles at 50 ns
     - PASS, 1,578 s
     - PASS, 1,621 s

No run reported a timing-check violation after the resets were released
(133 before it at slow). The full ``mbist`` run (three MBIST runs around
two tiles) stopped at its limit of 5,400 s at both corners without the
bench's verdict, after its first MBIST run had reported 2,584 cycles::

  mbist slow_1p08V_125C mbist: FAIL in 5400 s, MBIST 2584 cycles
  mbist fast_1p32V_m40C mbist: FAIL in 5400 s, MBIST 2584 cycles
