mce_slice run 4: clock tree, routing and the first sign-off run
===============================================================

The placed slice of run 3 was taken through the clock tree
(``flow/mce_slice/cts.tcl``), global routing with repair and antenna diodes
(``global_route.tcl``), detailed routing (``detail_route.tcl``), fill and
extraction (``final.tcl``), streaming (``stream.py``) and the three timing
views, and then through ``signoff run signoff/mce_slice.toml -j 8``. The stages
were started one by one from the command line with the same commands as the
make targets, because the RTL and the SDC had changed since synthesis and make
would have rebuilt the slice from synthesis. The netlist is that of run 3.

.. image:: mce_slice_route.png

Macro clock tap
---------------

The twelve macro clock pins (A_CLK, B_CLK, A_BIST_CLK and B_BIST_CLK of each
macro) are taken off the clk net before the tree is built, and are fed by a
branch of their own from the clk pin. The register tree then gets buffers ahead
of its root until the macros lead the mean register arrival by 0.95 ns at the
slow corner, measured with placement parasitics. Three versions of the branch
were tried:

.. list-table::
   :header-rows: 1

   * - macro branch
     - delay buffers ahead of the tree
     - macro clock pins, slow (ns)
     - mean register arrival, slow (ns)
     - tap, slow (ns)
   * - one buffer at the pin and one at each macro
     - 0
     - 0.945 to 1.044
     - 1.659
     - 0.62
   * - sg13g2_buf_8 every 220 um
     - 8 (limit reached)
     - 0.793 to 1.186
     - 2.012
     - 0.83
   * - sg13g2_buf_16 every 400 um
     - 5
     - 0.675 to 0.882
     - 1.853
     - 0.97

The bare trunk lost 1 ns in the wire, and the chain of small repeaters lost
as much in its seven cells, so the third version stays. The tap is counted
against the latest macro pin. On the routed and extracted layout::

    macro tap slow: registers mean 1.777 ns (430 within 120 um of the macros 2.029 ns), macro clock pins 0.622 to 0.774 ns, tap 1.003 ns (near 1.256 ns)
    macro tap fast: registers mean 0.779 ns (430 within 120 um of the macros 0.898 ns), macro clock pins 0.269 to 0.347 ns, tap 0.432 ns (near 0.551 ns)

Hold at the macro inputs needed no delay cell. The worst macro input after
routing is u_acc_q.u_macro/B_DIN[2], with 0.51 ns at the slow corner and 0.23
ns at the fast one. Before hold repair the slice missed hold by 0.39 ns (slow)
and 0.33 ns (fast) elsewhere, and repair inserted 176 hold buffers. Those
endpoints were not listed. The read-capture registers, whose data now leaves
the macros early, are the likely ones.

Clock tree and repair
---------------------

The tree was built with leaf clusters of 8 sinks, 60 um diameter, 100 um
between buffers and sg13g2_buf_4 to sg13g2_buf_16. The constraints were read
again with ``::clock_tree_built`` set, and setup and then hold were repaired
at both corners with a hold margin of 50 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ns)
     - setup TNS (ns)
     - hold WNS slow (ns)
     - hold WNS fast (ns)
   * - tree built
     - -0.25
     - n/a
     - -0.39
     - -0.33
   * - tree, after repair (placement parasitics)
     - -0.02
     - -0.02
     - 0.05
     - 0.05
   * - global route, before repair
     - -0.84
     - -57.7
     - 0.14
     - 0.01
   * - global route, after repair
     - -0.22
     - -0.46
     - 0.29
     - 0.08
   * - routed, OpenRCX (flow constraints)
     - 0.59
     - 0
     - 0.11
     - 0.00

Global-route parasitics are the most pessimistic of the three. Repair at global
route upsized 173 cells and inserted 126 buffers. The worst path there runs
from u_rotator.real_high_q[0] to u_rotator.reference[10] through 35 cells, and
its launch clock arrives 0.23 ns after its capture clock::

                          2.27    2.27   clock network delay (propagated)
     ...
                                 10.30   data arrival time
                          2.04   10.72   clock network delay (propagated)
                                 -0.22   slack (VIOLATED)

Detailed routing was started at -0.22 ns and gave +0.38 ns on the same path at
sign-off.

Routing
-------

Global routing on Metal2 to Metal5, with Metal1 for pin access and
adjustments of 0.65, 0.5 and 0.15, found no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          127232         47012           36.95%             0 /  0 /  0
    Metal3          223582         70498           31.53%             0 /  0 /  0
    Metal4          314589         21613            6.87%             0 /  0 /  0
    Metal5          392005         20006            5.10%             0 /  0 /  0
    Total          1057408        159129           15.05%             0 /  0 /  0

Each of the 66 inputs got an sg13g2_antennanp beside its pin, because the
abstract that the top routes against has no antenna values. Antenna repair
after global routing inserted 25 jumpers and 6 diodes. Detailed routing on 8
threads went from 6,058 violations after its first pass to 0. The check
that followed found antenna violations, and one repair round and a second
detailed route cleared them (20 violations to 0). The routed slice has
1,154,683 um of wire and 201,540 vias.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``, with 23 checks passing::

    FAIL  electrical   25 of 28 items passed, 211 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_acc_i.u_macro/B_ADDR[8] 0.6111 ns (at most 0.5952), u_acc_i.u_macro/A_ADDR[0] 0.6035 ns (at most 0.5952)
    FAIL  slack        60 of 63 items passed, 211 s
            fail hold/func/fast_1p32V_m40C: -0.005599 ns (at least 0), vin_addr[5] to in_addr_q[5]$_DFF_P_/D; 6 of 5234 endpoints miss, by 0.01573 ns in all
    FAIL  rtl          7 of 8 items passed, 576 s
            fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously
    FAIL  gatesim      2 of 24 items passed, 578 s
            fail synth/test=workload: fails from seed2: %Error: mce_top.sv:299: Assertion failed in mce_tb.dut: 'assert' failed.

The slew and hold misses are the flow's and are taken up in run 5. The hold
miss is an input path that reaches its capture register with a clock 0.81 ns
late against a 0.0 ns minimum input delay at the mean arrival. The other two
do not depend on the layout. The gate-level runs fail in the same way on the
synthesized netlist: started from random register contents (seed 2), the
lanes' vout_valid differ after reset and the top's lockstep assertion
(rtl/mce_top.sv, line 299) fires. The rtl item is a mismatch between the
design description and the slice's asynchronous reset. The mutants check
failed only on a pending row under which nothing fails any more, and record on
the missing row of the slice in the sign-off record.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow (func and mbist)
     - 0.381 ns
   * - hold slack, fast
     - -0.006 ns
   * - clock latency, slow
     - 1.80 ns
   * - clock skew
     - 0.69 ns
   * - port skew
     - 0.40 ns (at most 0.5)
   * - clock pin slew, typical
     - 65 ps
   * - cell area without macros
     - 463,757 um2
   * - utilization (cells and macros over the core)
     - 49.3%
   * - static IR drop
     - 0.088% (limit 1.5%)
   * - power on the workload
     - 55.2 mW
   * - DRC markers, router violations
     - 0, 0

Run times
---------

The tree and its repair took 91 s on 4 threads, global routing and repair 115
s, detailed routing 660 s on 8 threads (peak 3.0 GB), fill and extraction 27
s, streaming 5 s and each view a few seconds. The sign-off run took 17 minutes,
most of it in drc (964 s) and the mutants (688 s).

Not checked here
----------------

The clock skew of 0.69 ns is the tree's spread over all registers, gated
branches included. It is not a sign-off bar, but it cost 0.23 ns on the worst
path at global route and was left as is. The strict antenna deck of the kit
was not run on the GDS. The views of this run came from this database and
were not read by the top.
