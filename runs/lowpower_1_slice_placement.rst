mce_slice_low_power run 1: bank arrangement at placement
========================================================

The derivative's slice was taken through synthesis, floorplan, scan
replacement, grid and placement with release 1.0's stage scripts and the
120 MHz grade's stage settings at a core period of 8.68 ns
(``make slice-lowpower-place``). Its six RM_IHPSG13_1P_256x32_c2_bm_bist
banks were placed by ``flow/mce_slice/banks.tcl`` in two arrangements, each
in a build folder of its own from the same netlist. Each was judged by a
trial global route with the router's adjustments
(``flow/mce_slice/reports.tcl``), by the placed setup slack of the memory
paths and by the wire of the BIST bus (``flow/mce_slice/banks_report.tcl``).
Timing is setup at the slow corner in the functional mode, with ideal clocks,
placement parasitics and the grade's capacitance scaled by 1.12, so every
slack is an estimate.

Arrangements
------------

Both keep release 1.0's outline of 2,109.6 x 850.5 um with a core of 222 rows,
and both share a south row flush with the die's south edge. The reference
pair sits at the west end, flush with the core's west edge, and the I
accumulator pair at the east end, flush with the core's east edge, each pin
edge turned up (MX). The two banks of a pair stand 14.4 um apart, so that the
bank select and the write buffer sit in front of the pair's middle. The Q
accumulator pair stands over the I pair, flush with the core's east edge.

.. list-table::
   :header-rows: 1

   * - arrangement
     - Q pair
     - channel over the I pair
   * - facing
     - R0 at y = 180.52 um, pins down
     - 10 rows, holding the pins of both accumulator pairs, open to the west
   * - stacked
     - MX at y = 165.40 um, pins up toward the logic
     - 6 rows, holding the pins of the I pair, open to the west

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - facing
     - stacked
     - stacked, 43.68 um between the Q banks
   * - cells (buffers)
     - 35,483 (4,530)
     - 36,140 (5,187)
     - 35,865 (4,912)
   * - utilization
     - 43.9%
     - 44.2%
     - 44.1%
   * - launch to bank pins (ns)
     - 6.858
     - 6.877
     - 6.755
   * - collar to BIST pins (ns)
     - 5.237
     - 5.282
     - 4.762
   * - A_DOUT to capture (ns)
     - 2.418
     - 2.247
     - 2.417
   * - capture onward (ns)
     - -0.074
     - -0.058
     - -0.377
   * - worst of all paths (ns)
     - -0.148
     - -0.243
     - -0.377
   * - TNS, flow constraints (ns)
     - -1.05
     - -2.12
     - -2.21
   * - global route overflow
     - 1,921
     - 327
     - 316
   * - global route wire (um)
     - 1,959,940
     - 1,854,943
     - 1,851,026
   * - BIST bus wire (um)
     - 19,755
     - 16,333
     - 17,748

Facing overflowed six times as much as stacked. Of the 1,837 overflow that
the router's congestion report lists, 1,663 lie over the banks, where the
gcells have no capacity: 1,070 vertical over the Q banks, from nets that leave
the shared channel straight north, and 400 over the I banks. The channel opens
only to the west and is 847 um deep, with the pins of four banks along it.
Stacked has three quarters of its smaller overflow over the banks as well,
most of it (180) vertical over u_acc_q/u_bank1, from the deep end of the I
pair's channel.

A third placement widened the space between the Q banks to 43.68 um, to give
that end of the channel a way north. The overflow fell only from 327 to 316,
and the worst path after capture, from u_acc_i/u_bank1's capture flops, fell
to -0.377 ns, so the space was not kept.

Timing does not separate the arrangements. The launch registers
reach the bank pins with over 6.4 ns to spare and A_DOUT reaches its capture
flops with over 2.2 ns. The worst path after capture, into the read word
register or the correlator, ranged from -0.377 to +0.022 ns over the three
stacked placements, whose floorplans differ little, and the worst paths
elsewhere lie in the correlator and the rotator. The BIST bus is 17% shorter
when stacked, because the Q collars stand at their banks' north pin edge
(their mean y is 280 um, against 185 um in the shared channel), nearer the
spine edge.

Stacked is kept (``LP_BANKS ?= stacked`` in ``flow/lowpower.mk``).

Run of record
-------------

The run of record, in ``build/mce_slice_low_power``, also leaves out the
lowest row between the pairs. The first runs had one there, and its rail's
stacked vias lengthened two TopMetal1 VSS straps by 0.41 um below release
1.0's, which the comparison of the supply pins showed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 36,382, of which 5,429 buffers and 2,760 flops
   * - utilization (check_floorplan, 40% to 52%)
     - 44.3%, 484,240 um2 of cells and 296,931 um2 of banks
   * - launch to bank pins
     - +6.496 ns, u_acc_i/write_enable_q[1] to u_acc_i/u_bank1/A_WEN
   * - collar to BIST pins
     - +5.197 ns, u_ref/collar_data_q to u_ref/u_bank0/A_BIST_DIN[0]
   * - A_DOUT to capture
     - +2.254 ns, u_acc_i/u_bank1/A_DOUT[5] to u_acc_i/capture_q[37]
   * - capture onward
     - +0.022 ns, u_ref/capture_q[63] to u_corr.imag_high_q[21]
   * - inputs, outputs
     - +0.801 ns (rst_n), +2.208 ns (scan_out[3])
   * - register to register
     - -0.252 ns, align_data_q[0][83] to u_corr.imag_high_q[21]
   * - flow constraints, both clocks
     - WNS -0.25 ns, TNS -1.25 ns
   * - global route
     - overflow 301 (Metal2 116, Metal3 98, Metal4 68, Metal5 19), 1,869,969 um
   * - BIST bus
     - 16,829 um in 64 nets, the longest 658 um

::

    BIST wire pins to spine-edge registers           25 nets      6057 um, longest    604 um (net15824)
    BIST wire spine-edge registers to collars        21 nets      6464 um, longest    642 um (bist_addr_q\[7\])
    BIST wire fail registers to pins                 12 nets      3910 um, longest    658 um (net15878)
    BIST wire collar fail bits to fail registers      6 nets       398 um, longest     79 um (collar_fail\[2\])

``make slice-lowpower-report`` later placed the slice again from its
floorplan, after a comment in ``banks.tcl`` had changed, and gave the same
figures. The placed picture is ``runs/lowpower_1_slice_place_stacked.png``.
The facing arrangement's picture was left in
``build/lp_place_a/images/place_small.png``.

Checks
------

``make slice-lowpower-checks`` passed: every floorplan, pin, layer and chain
rule of ``scripts/check_floorplan.py`` (four chains of 690 flops), the three
modes' constraint checks, and ``scripts/pdn_check_banks.py``, which found
every Metal4 shape of VDD!, VDDARRAY! and VSS! on all six banks under a
Metal4 to Metal5 via, on straps that climb to TopMetal1. The Metal5 pitch of
20.16 um and offset of 5.04 um of release 1.0 cross every shape, the
shortest being VDD!'s 38.8 um, so the macro grid was left as it was.

The pins of the placed slice, written as DEF, were compared with release
1.0's final DEF by ``scripts/compare_floorplan.py --other-macros --added-pin
'north:bist_fail[3],bist_fail[4],bist_fail[5]'``: same outline, every pin in
its place and in its order on each edge, and the three new pins on the north
edge, each 1.44 um east of bist_fail[2:0]. ``make floorplan-lowpower`` itself
needs the final DEFs and views of both levels and was not run.

Each new check was seen to fail:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - pdn_check_banks.py
     - the grid with the 432 Metal4 to Metal5 vias over u_acc_q/u_bank1 removed
     - FAIL on that bank's three pins, 0 of 36, 32 and 36 shapes joined
   * - check_floorplan.py, ``--macro-group`` and ``--macro-core-edge``
     - the Q pair listed east to west, u_acc_i/u_bank0 named on the east edge, stacked against facing's orientations
     - FAIL, six rules
   * - compare_floorplan.py, ``--added-pin``
     - no added pins named, or named on the south edge
     - FAIL on the three pins and the north order, or on their edge
   * - compare_floorplan.py
     - neither ``--macro`` nor ``--other-macros``
     - FAIL

An early sign-off run (``signoff run signoff/mce_slice_low_power.toml --early
build/mce_slice_low_power/place.odb``) gave SIGNOFF PARTIAL with lock,
exceptions, constrained and sdc passed (21,382 timed endpoints) and placement
not applicable. The early run runs no other check.

Releases 1.0 to 1.3
-------------------

The dry runs of 26 targets of releases 1.0 to 1.3 and of nine targets of the
grade's own make (``make -n -B``) print the same commands as before the
change, and nine of them again with ``flow/lowpower.mk`` included. The only
difference is the line number in the error of ``slice-context-views``, which
needs the grade's variables. Release 1.0's floorplan, scan and grid stages,
run again on its netlist, wrote the same floorplan and grid DEF as
``build/mce_slice``, apart from the header.

Open
----

The clock tree stage stops on the derivative. ``flow/mce_slice/cts.tcl``
names the repeaters of the macro clock branch after the wrapper, so the two
banks of one wrapper ask for the same names (``invalid command name "NULL"``
after 12 macro clock pins were taken off the tree). The branch also runs
along one row at the height of the highest macro clock pin, while the banks
stand in two rows. ``flow/mce_slice/macro_tap.tcl`` finds the banks by their
Liberty and LEF masters and needs no change. No stage after placement and no
step of the top was run, and the transition budgets and views in context of
the derivative are not yet set (``LP_TRANSITION_BUDGET``).
