mce_top run 2: placement with the slice views
=============================================

The top was taken from synthesis through global placement, scan stitching and
placed timing (``make top-ci``), with the slice read as a macro from the views
that the slice flow writes from its placed database. Those views are not from
a routed slice, so every timing figure here is an estimate. Clocks are ideal,
parasitics are placement estimates, and only the slow corner
(slow_1p08V_125C) was timed.

.. image:: mce_top_2_placement.png

.. image:: mce_top_2_placement_channel.png

The second picture shows the spine at the channel: the pickup registers of
lanes 0 and 1 west of it, the drop registers of lanes 2 and 3 east of it, the
MBIST controller and clock root between them, and the TopMetal1 pair at the
channel's sides.

Floorplan and grid
------------------

The outline follows the slice abstract (2,109.6 x 880.74 um): 4,356.96 x
2,094.12 um, 2.08 times as wide as high. The spine runs from y = 918.54 to
1,171.80 um (253.26 um), the channel between the slice columns is 39.84 um and
the west margin 60 um. Rows stand only in the spine, the channel and the west
margin, and everything outside the spine carries a soft blockage.

TopMetal2 carries 35 VDD and 35 VSS straps, 10 um wide on a 60 um pitch with 20
um between VDD and VSS, each fed at both die edges by a 10 um pin. TopMetal1
straps (4 um, pairs every 72 um) stand in the spine, at the channel's sides and
in the west margin. The slices' TopMetal1 supply pins join the TopMetal2 straps
through a macro grid. ``check_power_grid`` passed on VDD and VSS after
placement.

Cells
-----

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - of which flops
     - area (um2)
   * - synthesis (1_synth.v)
     - 1,670
     - 870
     - 49,233
   * - placed and stitched
     - 3,384
     - 870
     - 78,320

The placed count holds 870 scan flops, 618 logic gates, 872 ties (one on the
reset pin of every flop without a reset), 427 port buffers and 597 other
buffers and inverters, of which 452 come from repair. The requirements
estimate the top's own logic at 11,000 cells, and synthesis gives 15% of that.
The spine is 7% full. The register groups hold all 870 flops, and the scan
chains 466 (chain 16, west of the channel's middle) and 404 (chain 17).

Timing
------

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ns)
     - TNS (ns)
     - worst endpoint
   * - func
     - +0.559
     - 0
     - scan_out[8], a static output at half a period
   * - mbist
     - +0.559
     - 0
     - scan_out[8]
   * - shift
     - -34.650
     - -34.650
     - axi_clk_out, through the unbuilt clock net
   * - shift, other endpoints
     - +0.720
     - 0
     - u_regfile.s_axi_rdata[8], reset bypass from axi_aresetn

The aim for this stage, a placed WNS no worse than -0.43 ns (5% of the
period), is met in func and mbist. Shift misses it at axi_clk_out alone.

The shift failure is the scan_clk edge that reaches axi_clk_out as data
through the mux, whose net still drives every sink without a tree::

     821   17.002   42.230   33.230   58.326 v u_clock_mux.u_mux/X (sg13g2_mux2_2)
   axi_clk_out (output)                   29.74   64.39  -34.65 (VIOLATED)

It will be judged again after clock tree synthesis. The worst register and
slice endpoints in func mode (required, arrival, slack in ns) are:

.. code-block:: text

   u_slice1/scan_in[0]                               6.88   5.69   1.18
   u_mbist.fail[2]$_SDFFE_PP0P_/D                    7.97   6.22   1.75
   u_mbist.done$_SDFFE_PP0P_/D                       7.91   5.99   1.92
   u_regfile.s_axi_rdata[8]$_SDFFE_PN0P_/D          16.59  14.65   1.93

The slice's scan_in pins are static in this mode. The MBIST status bits end
the synchronous core reset, which starts at one synchronizer in the middle of
the spine and passes the test-mode bypass and about 4 ns of fan-out buffers
before it reaches the flops at both ends of the die. The same tree carries the shift-mode bound of 8.68 ns from the reset
pins, which is the +0.720 ns above. A reset register in each register group
would shorten both. The AXI4-Lite read data path takes 7 ns of decoding after
the 7.8 ns input budget.

Fixes during the run
--------------------

.. list-table::
   :header-rows: 1

   * - change
     - before
     - after
   * - flow SDC leaves test_mode free (stand-in abstract)
     - shift, core_rst_n to drop_address_q: -0.712 ns, 18 endpoints failing
     - +1.414 ns, none failing
   * - logic moved from beside the spine onto it before legalization
     - 17 gates in the west margin
     - 0
   * - ties of constant AXI outputs held at their pins
     - 1,877 um from the pin
     - beside the pin

The functional SDC holds test_mode at 0, so placement did not see the
bypass from the reset pins to every flop. The flow SDC now frees test_mode and
scan_en, which also gives scan_en its buffer tree.

Checks and early sign-off
-------------------------

``check_tm2_spacing.py`` on stitch.def: 4,013 TopMetal2 polygons, 70 wider than
5 um, none closer than 5 um over more than 50 um, PASS. ``check_channel.py``:
both channels 39.84 um, no logic in the channel, PASS. It failed on two
altered copies of the DEF, one with u_slice2 moved 10 um east (49.84 um) and
one with two gates moved into the channel.

``signoff run signoff/mce_top.toml --early`` on the synthesized netlist and on
stitch.odb both ended SIGNOFF PARTIAL with lock, sdc (33 items),
constrained (26) and exceptions (3) passing. It notes that the reset pins are
timed by their set_max_delay alone.

Run times on 4 threads: synthesis 2 s, floorplan 0.6 s, scan replacement
0.4 s, grid 0.7 s, placement and repair 19 s, stitching 4.5 s, timing 0.7 to
0.9 s a mode, early sign-off 6 s a run, 40 s for ``make top-ci`` from
synthesis.

Not run
-------

Clock tree, routing, hold, the fast corner, extracted parasitics, IR drop and
flat timing across both levels were not run. Whether the combinational axi_clk
keeps its late latency off the divider path can only be seen with a built
tree. The chains were not simulated. The clock inputs have their TopMetal1
pins and a free lane in the channel, but no route yet.
