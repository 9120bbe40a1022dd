mce_top run 3: clock tree, routing and sign-off
===============================================

The top was taken from its placed database through the clock tree, routing,
fill, the final database and a merged GDS (``make top-cts top-route
top-final top-gds``), and then through ``signoff run signoff/mce_top.toml -j 4
--only timing,layout``. The slice views came from the routed slice (written
twice during the run, with the same outline of 2,109.6 x 895.86 um and the same
signal pins), and build/mce_slice/final.gds was merged into the top's GDS.

.. image:: mce_top_3_final.png

.. image:: mce_top_3_channel.png

The second picture shows the spine where the channel meets it from the south
and the north, with the root mux and the clock gate between the two mouths.

Clock tree
----------

The tree builder splits core_clk at the root mux into a register tree (816
sinks) and a macro tree (the four slices and the AXI clock gate)::

    [INFO CTS-0011]  Clock net "clock_root" for macros has 5 sinks.
    [INFO CTS-0011]  Clock net "clock_root_regs" for registers has 816 sinks.
    [INFO CTS-0036]  inserted 31 delay buffers

It delayed the macro branch by 31 buffers to meet the registers at the
slices' clock pins, although each slice adds its own insertion delay behind
that pin (1.93 ns at the slow corner and 0.90 ns at the fast one in the
routed views). The script now removes that delay chain and puts buf_8 cells
ahead of the register tree until the registers' mean arrival equals the
slices' pin arrival plus their insertion delay at the slow corner. It also
moves the AXI clock gate off the macro branch onto a register tree buffer near
it, behind enough buf_8 cells to bring the register file to the core's
arrival, and puts a buf_16 behind the gate. The slgcp_1 had driven the 2 mm
wire to the AXI tree's root with 1.7 ns of slew.

.. list-table:: Clock arrival at the slow corner after the tree, placement
   parasitics (ns)
   :header-rows: 1

   * - item
     - tree builder alone
     - after rebalancing
   * - top registers, mean
     - 3.040
     - 3.500
   * - slice pin plus insertion, worst
     - 6.530
     - 3.524
   * - slices from the registers' mean
     - +3.47 to +3.49
     - -0.011 to +0.010
   * - register file (axi_clk), mean
     - 5.245 (on the macro branch)
     - 3.276

With extracted parasitics on the final layout (report_clock_balance in
final.tcl, both corners loaded) the slices are 0.18 to 0.21 ns later than the
registers' mean of 2.905 ns at the slow corner and 0.11 to 0.14 ns later than
1.297 ns at the fast corner. The register file's mean is 2.475 ns at the slow
corner, 0.43 ns before the core's. Sign-off's clocks check passed on all 21
items, with a skew of 0.30 ns among the top's registers and a port skew of
0.20 ns.

axi_clk_out is forwarded by four buf_8 cells that tap the wire into the AXI
tree's root near the register file and run down the west margin to the pin.
Taken at the gate, eleven repeaters over 3.2 mm made it 1.8 ns later than the
register file, and sign-off failed output hold on the AXI outputs by 0.167 ns.
The shift-mode endpoint keeps its output delay of 20 ns against scan_clk, which
is how a tester strobes it. It is now set on its own with the reason in
shift.sdc, and it has 3.98 ns of slack at the slow corner and 4.40 ns at the
fast one. Run 2 showed -34.65 ns on the unbuilt clock net.

clk and scan_clk reach the mux unbuffered. The port buffer that port
buffering had put on scan_clk was removed. After global routing, the script
replaces both nets' guides with a TopMetal1 column from the pin to the mux's
row, so the detailed router keeps them there. The final DEF holds 1,081 um of
TopMetal1 on clk and 980 um on scan_clk, with 96 um of Metal4 near the mux.

Hold is repaired in two sessions of one corner each (fast, then slow), since
with both corners loaded the combinational axi_clk took the slow corner's
latency at the fast one as well. On the same database, a session with both
corners reported fast-corner hold at -2.33 ns, and one with the fast corner
alone reported -0.18 ns. The stage reports of cts, route and final load both
corners, so their hold and slow-setup figures are not to be trusted. The
sign-off figures below are.

Routing
-------

.. list-table:: Global route overflow
   :header-rows: 1

   * - setting
     - overflow
   * - adjustment 0.5 on Metal2, 0.3 on Metal3 to Metal5, 0.2 on TopMetal1
     - 3,381
   * - 0.1 on Metal2 to Metal5, 0 on TopMetal1, no diodes
     - 148
   * - the same, slice-input diodes at the spine edge
     - 1,007
   * - the same, slice-input diodes beside the pins
     - 150
   * - final run, 490 slice diodes and 2,548 at the inputs of long nets
     - 80

The overflow sits at the channel's mouths, where the data pins of two slices
face each other on Metal3 beside the test nets. With the higher adjustments
the router sent nets from the channel round the west margin and along the
south edge. Global routing runs with ``-allow_congestion``. Detailed routing
(8 threads) went from 2,489 violations after its first pass to none in two
minutes.

Antenna protection is placed by the script before global routing:
sg13g2_antennanp cells beside each slice input pin (in the channel or the west
margin for side pins), beside each gate that a slice drives, and beside every
input on a net of more than 150 um half-perimeter. The router's repair could
not be used. After global routing its incremental reroute of 34 nets had not
ended after ten minutes. After detailed routing it inserted diodes, and the
second detailed route stopped::

    [ERROR DRT-0352] Input route guides are congested.

Sign-off
--------

``signoff run signoff/mce_top.toml -j 4 --only timing,layout`` on each final
database:

.. list-table::
   :header-rows: 1

   * - change
     - slack
     - electrical
     - antenna
   * - first route (axi_clk_out from the gate, no margins)
     - output hold -0.167 ns
     - 357 fF, 3.59 ns
     - 64 nets (clk 7,850 at the mux)
   * - AXI root buffer, tap near the register file, margins of 30% at the
       tree, diodes on nets over 300 um
     - PASS
     - fanout 9 at the AXI tree root, 313 fF, 2.60 ns
     - 5 nets
   * - tap on the wire into that root, diodes on nets over 150 um
     - PASS
     - 311 fF, 2.62 ns
     - 3 nets
   * - repair with margins of 50% ahead of the diodes (final)
     - PASS
     - one pin at 3.04 ns
     - 4 nets

All other checks of timing and layout (placement, grid, routing, macros,
power, ir, parasitics, corners, clocks, sdc, constrained, exceptions) passed
in each of these runs.

.. list-table:: Final slack (ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - 0.718
     - 1.797
     - 2.375
     - 0.194
     - 0.083
     - 0.023
   * - mbist
     - 0.718
     - 1.797
     - 2.375
     - 0.194
     - 0.083
     - 0.023
   * - shift
     - 1.440
     - 4.211
     - 4.403
     - 0.203
     - 0.088
     - 0.030

Other figures: 7,237 placed cells and 115,960 um2 of cell area (4,199 cells
and 99,424 um2 without fill and diodes), utilization 83.2% with the slices,
1,021,620 um of signal wire (4,090 um on TopMetal1), 36,890 vias, static drop
0.25% (2.9 mV) fed at the ends of the TopMetal2 straps, clock slew 45.5 ps.
The remaining failures are listed in signoff/pending::

    fail nets: 4 nets break an antenna rule: net1400 on Metal2 at output1293/A (ratio 924.23, at most 200.00), ...
    fail slew/func/slow_1p08V_125C: 1 pins over; worst slice_antenna_144/A 3.042 ns (at most 2.507)

``check_tm2_spacing.py`` on final.def: 4,074 TopMetal2 polygons, 71 wider than
5 um, none closer than 5 um over more than 50 um, PASS. ``check_channel.py``:
both channels 39.84 um, no logic in them, PASS.

Run times on 4 threads: clock tree with both hold sessions about 1.5 minutes,
routing 5 to 6 minutes (detailed routing on 8 threads), final database with
extraction 1 minute, GDS merge 1 minute, sign-off of timing and layout 2
minutes.

Not run or weak
---------------

The full sign-off run (``signoff run signoff/mce_top.toml -j 4``) was started
on the final database and GDS at the end of this run and had not finished 23
minutes later, when this record was written. By then lock, size, design,
equiv, placement, parasitics, slack, corners, grid, routing, rtl, clocks,
constrained, exceptions, sdc, macros, lvs, bench, coverage, power, ir and
gatesim had passed. Besides antenna and electrical, structure failed (2
constant AXI response outputs and 36 unread AXI address and data inputs with no
[[allow]] entry) and crossings failed (the two reset inputs have no
[[crossing]] entry, 2 in func and 222 in shift). drc, levels and the remaining
checks had not reported. No repair was run after global routing, so setup at the slow corner
(0.718 ns) and the electrical limits rest on placement estimates with margins.
The AXI delay chain is sized from one measured stage delay and leaves the
register file 0.43 ns before the core after extraction. Flat timing across
both levels, the scan shift simulation and a stricter antenna deck on the GDS
were not run.
