mce_slice run 5: repair margins at global route
===============================================

Run 4 missed sign-off on two figures of the flow's own making: the slew at two
address pins of u_acc_i.u_macro and the fast-corner hold of six vin_addr
inputs. Both had been repaired on global-route parasitics and came out worse
on the extracted layout. This run kept the database of run 4 up to the tree
and repeated global routing with more margin (``repair_design -slew_margin
20`` and a hold margin of 0.1 ns in place of 0.05 ns), then detailed routing,
fill, streaming, the views and the sign-off run.

Global routing again found no overflow. Repair buffered 13 nets for slew
(against 1 in run 4) and inserted 14 hold buffers, and left setup at -0.22 ns
(TNS -0.50 ns) with hold at 0.10 ns at the fast corner. Detailed routing took
700 s on 8 threads and ended with no violation and no antenna miss.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - hold at the fast corner, flow after routing (ns)
     - 0.00
     - 0.01
   * - hold at sign-off, fast (ns)
     - -0.0056 (6 endpoints)
     - -0.0057 (3 endpoints)
   * - worst macro pin slew at sign-off, slow (ns, limit 0.5952)
     - 0.6111 (2 pins)
     - 0.6184 (1 pin)
   * - setup at sign-off, slow (ns)
     - 0.381
     - 0.446
   * - checks passed
     - 23
     - 24

The sign-off run gave ``SIGNOFF FAIL`` with 24 checks passing::

    FAIL  electrical   25 of 28 items passed, 240 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_acc_i.u_macro/B_ADDR[8] 0.6184 ns (at most 0.5952)
    FAIL  slack        60 of 63 items passed, 240 s
            fail hold/func/fast_1p32V_m40C: -0.005732 ns (at least 0), vin_addr[5] to in_addr_q[5]$_DFF_P_/D; 3 of 5234 endpoints miss, by 0.01178 ns in all

The mutants check passed this time, because its stale pending row had been
removed in the meantime. The rtl, gatesim and record misses are those of run 4.

A larger margin at global route does not carry over to the routed wires. On
vin_addr[5] the hold slack at the fast corner went from 0.10 ns at global
route to 0.01 ns after routing, and the slew at B_ADDR[8] rose past its limit
again. Run 6 repairs both on the extracted layout instead. The margins of this
run stay in the flow, because they cost 27 buffers and no setup.
