mce_slice run 8: the slice at 52% utilization
=============================================

Run 6 ended at 49.3% utilization against the target of 52%, because the
floorplan sized the core for 25% of growth over the buffer-free netlist with
scan, and the slice grew by 13.6% (408,492 um2 to 464,156 um2). The floorplan
now sizes the core with 13%::

    outline: macros 451950 um2, logic 374331 um2, scan 36593 um2, core 2100.00 x 839.16 um

That is 222 rows instead of 234, and a die of 2,109.6 x 850.5 um
(1.794 mm2) instead of 2,109.6 x 895.86 um (1.890 mm2). The run reused the
synthesis of run 7, which was made from the current RTL and configuration,
and went from the floorplan to GDS with ``make slice-gds THREADS=8``.

First pass
----------

Placement, the tree and routing went as in run 7. Detailed routing took 650 s
on 8 threads and ended with 0 violations. The final utilization, counted by
``scripts/check_floorplan.py`` on the final database, was::

    PASS utilization: 52.1% (467030 um2 cells, 451950 um2 macros, core 1762236 um2; allowed 50 to 54%)

The sign-off command passed every check but one::

    FAIL  electrical   25 of 28 items passed, 944 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_acc_q/u_macro/B_ADDR[1] 0.6107 ns (at most 0.5952)

The routed slew repair (``flow/mce_slice/hold_eco.tcl``) works on the
flow's extraction with a margin of 10%. Sign-off's slow corner takes the
extracted capacitance times 1.12, so a pin that the flow left 10% under the
macro's limit could still pass it. The margin is now 25%, and the stages
from the routed repair onward were run again.

Second pass
-----------

The routed repair rerouted its nets in three passes to 0 violations. The
flow's final report read setup +0.58 ns (slow) and hold +0.06 ns (fast), and
the design area 919,057 um2 (52%).

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 8, first pass
     - run 8
   * - die (um)
     - 2,109.6 x 895.86
     - 2,109.6 x 850.5
     - 2,109.6 x 850.5
   * - utilization, cells and macros over the core
     - 49.3%
     - 52.1%
     - 52.1%
   * - setup at sign-off, slow (ns)
     - +0.447
     - +0.360
     - +0.360
   * - hold at sign-off, fast (ns)
     - +0.034
     - +0.028
     - +0.028
   * - worst macro pin slew, slow (ns, limit 0.5952)
     - 0.5507
     - 0.6107
     - 0.5668
   * - static IR drop, VDD
     - 0.088%
     - 0.099%
     - 0.099%
   * - power, workload (mW)
     - 55.1
     - 55.6
     - 55.6

``signoff run signoff/mce_slice.toml -j 4 --record`` gave ``SIGNOFF PASS``
on the second pass, with 28 checks passing. The worst setup path runs from
u_rotator.real_low_q[7] to u_rotator.reference[7], and the worst hold is
bist_addr[3] at the fast corner.

The flow's SPEF of this run lost the parasitics of the macro clock nets when
it was read back (run 9), which the sign-off command does not read, since it
extracts the layout itself.
