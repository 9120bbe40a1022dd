mce_slice_low_power run 5: the slice signed off
================================================

Run 5 is run 3's slice with the scan chains' ends kept off flops behind a
clock gate (``SLICE_CHAIN_ENDS_UNGATED``), from synthesis to GDS and views
(``make slice-lowpower``, in its own build folder, then moved to
``build/mce_slice_low_power``), and signed off with ``--record`` (``make
slice-lowpower-signoff SIGNOFF_BARS=--record``), without the release bars.
The wrapper is the ungated one that the proof covers.

::

  SIGNOFF PASS mce_slice_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 5
   * - setup, slow corner
     - +0.340 ns
     - +0.351 ns
   * - hold
     - +0.051 ns
     - +0.058 ns
   * - port skew, worst port register
     - 0.526 ns (FAIL)
     - within 0.5 ns (PASS)
   * - macro clock tap, slow and fast
     - 0.942 and 0.402 ns
     - 0.942 and 0.402 ns
   * - utilization
     - 46.43%
     - 46.43% (window 42% to 47%)
   * - static IR drop
     - 0.114%
     - 0.113%
   * - router violations
     - 0
     - 0
   * - line and branch coverage
     - 
     - 99.58% and 99.48%
   * - MBIST cycles (bench)
     - 2,584
     - 2,584
   * - workload power, typical
     - 49.997 mW
     - 49.9945 mW (goal 50.0)

Power by group (``make power-breakdown-lowpower-slice``, which matched
sign-off's total exactly): macros 15.240 mW, registers 12.638 mW, clock
gates, buffers and inverters 9.311 mW, combinational logic 12.806 mW. The
goal is met by 5.5 uW, which leaves the block's goal short (the top's run 2,
``runs/lowpower_6_top.rst``).

Not run on this slice: the release bars, the transition budget and views
in context, the flat timing, scan shift, four-state and IR split checks,
the strict antenna deck and the gate-level runs with delays
(``make checks-lowpower``, ``strict-antenna-lowpower``,
``atspeed-lowpower``). These are wired in ``flow/lowpower.mk`` and run in
``make signoff``.
