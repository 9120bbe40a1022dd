mce_slice_low_power run 3: first full slice, sign-off and power
===============================================================

The derivative's slice was built to GDS and views (``make slice-lowpower``)
with the 20-row channel of run 2 and signed off once (``make
slice-lowpower-signoff``, without the release bars). The wrapper of this
run had no clock gates of its own. The run was made twice: the first copy
stopped in the detail router's wake at -1.32 ns, and the second took the
rebuffer chains out at global routing.

Rebuffer chains at global routing
---------------------------------

Setup repair at global routing took the slice from -1.114 to -0.273 ns by
its own estimate, but the incremental route that followed put the slice at
-1.32 ns. The worst path ran through 33 ``rebuffer`` cells of
``sg13g2_buf_1`` in a row, 4.3 ns of delay between an ``o21ai`` of the
rotator and the ``xor2`` that it fed, with a single load at every stage::

  1    0.01    0.08    0.22    3.86 ^ rebuffer17449/X (sg13g2_buf_1)
  ...
  1    0.01    0.08    0.14    8.16 ^ rebuffer17251/X (sg13g2_buf_1)
  2    0.02    0.27    0.31    8.47 ^ _30701_/X (sg13g2_xor2_1)
                                 -1.32   slack (VIOLATED)

The 120 MHz grade starts global routing at the same -1.11 ns and its repair
ended at -0.17 ns, so the chain, not the floorplan, made the difference.
The stage now takes out, where ``MCE_REBUFFER_CHAIN`` is set (6 for the
derivative), every chain of more rebuffer cells than that, and repairs setup
again without buffering. On the same tree it removed four chains of 56
cells and ended at -0.27 ns (setup) and +0.10 ns (hold at fast).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 slice
     - derivative, run 3
   * - setup, sign-off, slow corner
     - +0.361 ns
     - +0.340 ns
   * - hold, sign-off
     - +0.028 ns
     - +0.051 ns
   * - macro clock tap, slow and fast
     - 
     - 0.942 and 0.402 ns
   * - cell area with macros, utilization
     - 52.2%
     - 818,200 um2, 46.4% (window 42% to 47%)
   * - workload power, typical
     - 55.630 mW
     - 49.997 mW (goal 50.0)

Sign-off gave FAIL on two checks. Every other check passed, DRC, LVS, the
gate-level runs, the mutants and the goals among them.

* ``clocks``: port skew 0.526 ns against 0.5 ns at three port registers, the
  worst ``u_kernel_buffer.g_entry[24].word_q[8]``, whose clock arrives at
  1.475 ns against a mean of 2.002 ns. It ends scan chain 0, which makes it
  a port register of ``scan_out[0]``, and it sits behind the clock gate of
  its buffer entry, whose early branch the tree does not balance. The
  stitching stage now keeps flops behind a clock gate off the ends of a
  chain where ``SLICE_CHAIN_ENDS_UNGATED`` is set, as the derivative sets it.
* ``record``: ``runs/signoff.csv`` had no row for the level yet.

Power against release 1.1
-------------------------

From sign-off's power check, broken down by ``make
power-breakdown-lowpower-slice`` (scripts/power_breakdown.py, which matched
sign-off's total to the last digit):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - release 1.1
     - run 3
     - change
   * - macros
     - 25.886
     - 15.240
     - -10.646
   * - registers
     - 11.344
     - 12.636
     - +1.292
   * - clock gates, buffers and inverters
     - 7.856
     - 9.315
     - +1.459
   * - combinational logic
     - 10.544
     - 12.806
     - +2.262
   * - total
     - 55.630
     - 49.997
     - -5.633

The banks save 10.6 mW, far more than the plan's 6.1 mW. Each bank is
accessed on 0.431 of the cycles for reads and as many for writes, at 25.57
pJ an access against 40.3 pJ on the two-port macro, and the single-port
banks' idle pins (WEN and REN low with MEN) charge nothing where the
two-port macro's tied enables charged every cycle. The logic costs 5.0 mW
more instead of the 0.2 mW budgeted: the three wrappers' own cells rose from
2.46 to 5.03 mW (about 280 more flops, clocked every cycle), the clock tree
by 1.46 mW (more sinks over a wider spread), the layout's repair buffers
from 2.94 to 3.88 mW (reference at the west end and accumulators at the
east end, so longer nets), and the flattened logic barely moved (7.39 to
7.36 mW). The slice met its goal by 3 uW, and with the top's own 12.87 mW
the block would come to about 212.9 mW against 212.0.

Clock gates in the wrapper
--------------------------

A trial layout of the same slice with each bank's write-data register and
capture flops behind clock gates of their own was built in a second
checkout (trial only: its slew and antenna repairs were left incomplete,
and its setup stood at -1.03 ns at global routing, so it was not signed
off). Sign-off's power check on it gave 49.726 mW against 49.997 mW: the
registers fell by 0.60 mW and the wrappers' cells by 0.57 mW, while its
clock tree, built anew, came out 0.26 mW higher.

Run 4 laid out the gated wrapper with the chain-end rule and the chain
repair at global routing. It ended global routing at -1.03 ns on the
reference read path into the correlator, with launch at the capture flops
at 2.54 ns and capture at ``u_corr.imag_low_q[24]`` at 1.57 ns::

  2.54    2.54   clock network delay (propagated)      u_ref/capture_q[49]
  1.57   10.25   clock network delay (propagated)      u_corr.imag_low_q[24]
                 -1.03   slack (VIOLATED)

The tree builder balanced the six new gated branches against the free ones
coarsely and left the correlator's registers near the reference banks on an
early branch, 0.97 ns ahead of the capture flops. The ungated run 3 had no
such skew on that path. Run 4 was stopped after global routing, and the
wrapper went back to the ungated form that run 3 signed off, with its proof,
so the gates' 0.27 mW is measured but not taken in this release candidate.
Gating the write-data registers alone, away from the read path, and
balancing the gated branches are the next attempts.

Not run: the release bars, the views in context and the top on this slice
(a first top run on its views is the top's run 1).
