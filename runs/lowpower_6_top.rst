mce_top_low_power runs 1 to 3: the derivative's top
===================================================

The derivative's top is built by the top's stage scripts with the grade's
settings at 8.68 ns (``make top-lowpower``) on the slice views of its slice
run, in release 1.0's outline, pins and slice placements.

Run 1, on slice run 3
---------------------

Sign-off (``make top-lowpower-signoff``) found two misses of its own, beside
the errors of a slice sign-off that had not finished:

::

  fail slew/func/typ_1p20V_25C: 174.36 ps (at most 150), u_collector.gen_lane[0].pickup_data_q[14]$_DFF_P_/CLK; 1 of 893 pins over
  fail output_hold/shift/fast_1p32V_m40C: -0.038614 ns (at least 0), scan_clk to axi_clk_out; 1 of 252 endpoints miss

* The tree builder had left one register on a level-4 branch net, 546 um
  from its driver, beside the leaf buffers that net drives; the grade's top
  has none. Where ``TOP_SINKS_ON_LEAVES`` is set, the tree stage now moves
  such a register to the nearest leaf buffer on its net, or gives it one.
* The forwarded ``axi_clk_out`` runs 2 mm on Metal3 from the AXI clock root.
  In the grade that wire has 0.408 pF with its neighbours and in the
  derivative 0.267 pF, so its first stage was 0.11 ns faster and shift-mode
  output hold at fast fell below zero. ``TOP_AXI_CLK_OUT_DELAYS`` puts that
  many buf_8 ahead of the port buffer. On run 1's extracted database one
  gave -0.006 ns, two +0.033 ns and three +0.071 ns, and two were taken.

A trial from the tree on run 1's placement passed sign-off's clocks (21 of
21) and slack (45 of 45) checks, with that hold at +0.090 ns. The AXI4-Lite
input setup at slow fell from 0.950 to 0.406 ns with the later forwarded
clock and a rerouted read address, and stays positive.

The block's power on run 1 came to 213.415 mW: four slices of run 3 at
49.997 mW and 13.428 mW of the top's own, against 12.870 mW in release 1.1.
The spine's repeaters (``wireN``) rose from 1.513 to 1.908 mW and the MBIST
controller from 0.276 to 0.390 mW.

Run 2, on slice run 5
---------------------

With both changes, sign-off passed slack (45 of 45) and clocks (21 of 21)
but failed ``electrical`` on fanout at the leaf that took the moved
register::

  fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_105_clock_root_regs/X 9 (at most 8)

The kit's fanout limit of 8 binds the tree's leaves too, so the move now
skips a leaf buffer with eight loads already. Its power: 13.418 mW of its
own and 213.40 mW for the block, against the goal of 212.0 mW, which stands
in signoff/pending. DRC and the mutants of run 2 had not finished when run
3 started.

Run 3
-----

Run 3 repeats run 2 from the tree with the fanout rule, in its own build
folder (then moved to ``build/mce_top_low_power``), and was signed off with
``--record``::

  cts: u_collector.gen_lane\[0\].pickup_data_q\[14\]$_DFF_P_ moved from clknet_4_3_0_clock_root_regs to clknet_sink_0
  SIGNOFF OPEN mce_top_low_power (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - run 3
   * - setup, sign-off
     - +0.268 ns
     - 
     - +0.351 ns
   * - hold, sign-off
     - -0.039 ns (shift, axi_clk_out)
     - 
     - +0.076 ns
   * - clock slew, worst register
     - 174 ps (typical)
     - within 150 ps
     - within 150 ps
   * - fanout, worst clock leaf
     - 8
     - 9
     - 8
   * - static IR drop
     - 
     - 
     - 0.224%
   * - block's workload power
     - 213.415 mW
     - 213.40 mW
     - 213.44 mW (goal 212.0)

Every check passes but the power goal, which stands in signoff/pending.
Not run on this top: the release bars, the views in context and the
parent check, the project's own checks and the gate-level runs with delays.
