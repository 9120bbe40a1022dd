mce_slice run 9: macro clock nets renamed
=========================================

Reading the flow's own SPEF of run 8 back into OpenROAD gave warnings on
every net of the macro clock tap::

    [WARNING STA-1650] build/mce_slice/final.spef line 197135, net macro_clock_u_ref/u_macro_net_1 not found.
    [WARNING STA-1648] build/mce_slice/final.spef line 470634, instance macro_clock_u_ref/u_macro_2:A not found.

The tap's nets and repeaters took the wrapper's name, and since the SRAM
wrapper keeps its hierarchy that name is ``u_ref/u_macro``. The SPEF reader
takes the part before the divider for an instance, so those nets had no
parasitics in the slice's timing views, in the macro tap report and in the
hand-off SPEF. ``flow/mce_slice/cts.tcl`` now cuts the wrapper's name at
either divider, which gives ``macro_clock_u_ref_net_1``. The sign-off command
was not affected, since it extracts the layout itself.

The slice was built again from the tree onward with ``make slice-gds
THREADS=6``. Reading its SPEF back gave no warning, and the views were
written again. The LEF came out the same, and the views' clock insertion
delay too (1.976 ns at the slow corner).

.. image:: mce_slice_9_final_small.png

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
   * - detailed route (6 threads)
     - 885 s, 0 violations
   * - flow's final report, setup slow / hold fast (ns)
     - +0.58 / +0.06
   * - macro tap lead over the registers' mean, slow / fast (ns)
     - 1.017 / 0.430
   * - worst hold at the macro inputs, slow / fast (ns)
     - +0.54 / +0.24
   * - utilization (``make slice-final-checks``)
     - 52.1%
   * - sign-off setup slow / hold fast (ns)
     - +0.360 / +0.028
   * - sign-off worst macro pin slew, slow (ns, limit 0.5952)
     - 0.5668
   * - static IR drop, VSS / VDD
     - 0.096% / 0.099%
   * - power, workload (mW)
     - 55.6

``signoff run signoff/mce_slice.toml -j 6 --record`` gave ``SIGNOFF PASS``
with 28 checks passing, and wrote the figures into runs/signoff.csv. The
bench and the mutation check of this run used the testbench with the new
survivor tests.
