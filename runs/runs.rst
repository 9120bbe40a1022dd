Runs
====

One row per run that decided something, failed runs included. Timing is
setup at the slow corner (slow_1p08V_125C) unless a row says otherwise; at
placement the clocks are ideal and the parasitics are placement estimates,
so those figures are estimates. Hold is in the functional mode. A dash means
that the run did not measure the figure.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - mce_slice 0
     - trial synthesis at kernel lengths 8 and 16
     - -
     - -
     - -
     - -
     - -
     - -
     - mce_slice_0_kernel_length.rst
   * - mce_slice 1
     - grid on a stand-in
     - -
     - -
     - -
     - -
     - -
     - -
     - mce_slice_1_power_grid.rst
   * - mce_slice 2
     - placement, first RTL
     - -2.28
     - -
     - -
     - -
     - -
     - -
     - mce_slice_2_first_placement.rst
   * - mce_slice 3
     - placement and scan stitching
     - -0.06 (-0.12 on the RTL of 18:13)
     - -0.20
     - -0.58 at the macro inputs, before the tree
     - 0 (trial global route)
     - -
     - 425,718
     - mce_slice_3_placed_timing.rst
   * - mce_slice 4
     - clock tree, routing, first sign-off run
     - +0.447 (sign-off)
     - 0
     - -0.0056 (fast, vin_addr); slew over the macro limit on two pins
     - 0
     - 0
     - -
     - mce_slice_4_clock_tree_and_route.rst
   * - mce_slice 5
     - larger repair margins at global route
     - -
     - -
     - -0.0057 (fast)
     - 0
     - 0
     - -
     - mce_slice_5_repair_margins.rst
   * - mce_slice 6
     - slew and hold repair on the routed database; SIGNOFF PASS
     - +0.447 (sign-off)
     - 0
     - +0.034 (fast)
     - 0
     - 0
     - 464,156
     - mce_slice_6_hold_eco.rst
   * - mce_slice 7
     - rebuild from the committed files to GDS
     - +0.69 (flow report)
     - 0
     - +0.07 (fast, flow report)
     - 0
     - 0
     - -
     - mce_slice_7_rebuild.rst
   * - mce_slice 8
     - core for 52% utilization, to GDS, sign-off; a macro pin's slew failed
       on the first pass, SIGNOFF PASS on the second
     - +0.360 (sign-off)
     - 0
     - +0.028 (fast)
     - 0
     - 0
     - 467,030
     - mce_slice_8_utilization.rst
   * - mce_slice 9
     - macro clock nets renamed, from the tree to GDS; SIGNOFF PASS
     - +0.360 (sign-off)
     - 0
     - +0.028 (fast)
     - 0
     - 0
     - 467,110
     - mce_slice_9_macro_clock_names.rst
   * - mce_slice 10
     - run of record, clean checkout of 93dec7a; SIGNOFF PASS, release PASS; run 9 byte for byte
     - +0.360 (sign-off)
     - 0
     - +0.028 (fast)
     - -
     - 0 (router and sign-off)
     - 467,106
     - record_1_clean_checkout.rst
   * - mce_top 1
     - floorplan and register groups on a stand-in
     - -
     - -
     - -
     - -
     - -
     - -
     - mce_top_1_floorplan.rst
   * - mce_top 2
     - placement and scan stitching
     - +0.559 (func, mbist)
     - 0
     - -
     - -
     - -
     - 78,320
     - mce_top_2_placement.rst
   * - mce_top 3
     - clock tree, routing, merged GDS, sign-off run
     - +0.718 (func, sign-off)
     - 0
     - +0.023 (fast)
     - 80 (global route, channel mouths)
     - 0 (router)
     - 115,960
     - mce_top_3_clock_tree_and_route.rst
   * - mce_top 4
     - repeated wires, antenna repair, slice of run 8, sign-off
     - +0.208 (func, sign-off)
     - 0
     - +0.086 (fast)
     - 212 (global route, channel mouths)
     - 0 (router and sign-off)
     - 143,960 (120,839 without fill and diodes)
     - mce_top_4_wires_and_antennas.rst
   * - mce_top 5
     - antenna ECO on run 4's routed database, sign-off; SIGNOFF PASS
     - +0.208 (func, sign-off)
     - 0
     - +0.086 (fast)
     - -
     - 0 (router and sign-off)
     - 143,960
     - mce_top_5_antenna_eco.rst
   * - mce_top 6
     - run of record, clean checkout of 93dec7a, one corner a session, ECO of two shorted nets; SIGNOFF PASS, release PASS
     - +0.221 (func, sign-off)
     - 0
     - +0.033 (shift, fast)
     - 178 (global route, channel mouths)
     - 4 (router), 0 after ECO and at sign-off
     - 143,492
     - record_1_clean_checkout.rst
   * - mce_slice 11
     - release 1.0 rebuilt in the run of record of release 1.1; SIGNOFF PASS, release PASS; run 10 byte for byte
     - +0.360 (sign-off)
     - 0
     - +0.028 (fast)
     - -
     - 0
     - 467,106
     - eco_1_release_1_1.rst
   * - mce_top 7
     - release 1.0 rebuilt in the run of record of release 1.1; SIGNOFF PASS, release PASS; run 6 byte for byte
     - +0.221 (func, sign-off)
     - 0
     - +0.033 (shift, fast)
     - -
     - 0
     - 143,492
     - eco_1_release_1_1.rst
   * - mce_slice_eco1 trial 1
     - ECO on the run of record's slice 10, fill in place; router faults on the clock rule, 80 nets rerouted (frozen check)
     - -
     - -
     - -
     - -
     - 139 (router, first iteration), 0 at its end
     - 467,106
     - eco_1_release_1_1.rst
   * - mce_slice_eco1 trial 2
     - clock rule set aside; 91 clock wires rewritten in place, frozen counts 100 nets; goals FAIL
     - +0.361 (sign-off)
     - 0
     - +0.028 (fast)
     - -
     - 0
     - 467,106
     - eco_1_release_1_1.rst
   * - mce_slice_eco1 1
     - run of record of release 1.1; wires restored, 9 nets rerouted; SIGNOFF PASS
     - +0.361 (sign-off)
     - 0
     - +0.028 (fast)
     - -
     - 0
     - 467,106
     - eco_1_release_1_1.rst
   * - mce_top_eco1 trial 1
     - ECO on the run of record's top 6; net and cell of one name stopped the frozen check
     - -
     - -
     - -
     - -
     - 72 (router, first iteration), 0 at its end
     - -
     - eco_1_release_1_1.rst
   * - mce_top_eco1 1
     - run of record of release 1.1; 3 cells in fill sites, 14 nets rerouted; SIGNOFF PASS
     - +0.221 (func, sign-off)
     - 0
     - +0.033 (shift, fast)
     - -
     - 0
     - 143,524
     - eco_1_release_1_1.rst
   * - mce_slice_120mhz 1
     - first grade slice at 8.333 ns; slack met; a buf_1 370 um from an SRAM address pin broke slew and antenna, and the core grew a row; FAIL
     - +0.306 (sign-off)
     - 0
     - +0.029 (fast)
     - 0
     - 0
     - about 475,200
     - grade_120_closure.rst
   * - mce_top_120mhz 1
     - first grade top on slice run 1's views; shift-mode reset bound missed at sign-off's scaled capacitance; FAIL
     - -0.145 (shift, sign-off)
     - -0.145
     - +0.064 (shift, fast)
     - 142
     - 0
     - about 144,000
     - grade_120_closure.rst
   * - mce_top_120mhz 1, timing ECO trial
     - new setup ECO stage on run 1's routed top; 4 cells resized, routed clean
     - +0.100 (shift, stage check)
     - 0
     - -
     - -
     - 0
     - -
     - grade_120_closure.rst
   * - mce_slice_120mhz 2
     - outline held at 222 rows, slew and antenna ECO stage (one buffer upsized); SIGNOFF PASS
     - +0.279 (sign-off)
     - 0
     - +0.084 (fast)
     - 0
     - 0
     - 477,448
     - grade_120_closure.rst
   * - mce_top_120mhz 2
     - on slice run 2's views; timing ECO stage found no miss; SIGNOFF PASS
     - +0.174 (func, sign-off)
     - 0
     - +0.058 (fast)
     - 231
     - 0
     - 144,248
     - grade_120_closure.rst
   * - mce_slice_120mhz 3
     - run of record of release 1.2 (commit 672f32e); slice run 2 byte for byte; SIGNOFF PASS with the release bars
     - +0.279 (sign-off)
     - 0
     - +0.084 (fast)
     - 0
     - 0
     - 477,448
     - grade_120_record.rst
   * - mce_top_120mhz 3
     - run of record of release 1.2 (failed); top run 2 byte for byte; SIGNOFF PASS with the release bars; strict antenna deck marks one slice gate (200.2), so make ended with a failure
     - +0.174 (func, sign-off)
     - 0
     - +0.058 (shift, fast)
     - 231
     - 0
     - 144,248
     - grade_120_record.rst
   * - releases 1.0 and 1.1 in the same run
     - slice 12, top 8 (release 1.0 byte for byte) and both ECO levels; SIGNOFF PASS with the release bars
     - as release 1.1
     - 0
     - as release 1.1
     - -
     - 0
     - -
     - grade_120_record.rst
   * - mce_slice_120mhz 4
     - sign-off's capacitance spread in every stage, a 10% antenna margin (12 diodes added after routing), views with derated check arcs; SIGNOFF PASS; strict deck passes on the slice GDS
     - +0.442 (sign-off; flow +0.44)
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 480,801
     - grade_120_antenna_margin.rst
   * - mce_top_120mhz 4
     - on slice run 4's views, with the capacitance spread; timing ECO check reads +0.3953 ns with the SPEF read first, nothing to repair; SIGNOFF PASS
     - +0.395 (func, sign-off)
     - 0
     - +0.057 (shift, fast)
     - 212
     - 0
     - 154,970
     - grade_120_capacitance.rst
   * - mce_slice_120mhz 5, mce_top_120mhz 5
     - run of record of release 1.2 (commit 52da2c3, 6,219 s); run 4 byte for byte; all six levels SIGNOFF PASS with the release bars, every own check passes, make ends with success
     - slice +0.442, top +0.395
     - 0
     - slice +0.065, top +0.057
     - 212
     - 0
     - 480,801 and 154,970
     - grade_120_record.rst
   * - mce_top_120mhz views trial
     - slice views in context, output arcs at one clk edge a corner; top sign-off PASS (timing alone, then whole); parent check fails at 5 ps on scan_out setup at fast (7.8 ps kinder than flat); collector hold 14.3 ps kinder than flat at slow
     - +0.425 (func, sign-off)
     - 0
     - +0.057 (shift, fast)
     - -
     - -
     - -
     - release_13_views.rst
   * - mce_top_120mhz views trial 2
     - slice output arcs over clk's transition; top sign-off PASS with the release bars; parent check PASS at 5 ps with no allowance
     - +0.425 (func, sign-off)
     - 0
     - +0.057 (shift, fast)
     - -
     - -
     - -
     - release_13_views.rst
   * - mce_slice_120mhz 6, mce_top_120mhz 6
     - run of record of release 1.3 (commit 8df349d, 6,405 s); layouts and netlists of all six levels those of release 1.2's run of record byte for byte; all six levels SIGNOFF PASS with the release bars, every own check passes, make ends with success
     - slice +0.442, top +0.425
     - 0
     - slice +0.065, top +0.057
     - 212
     - 0
     - 480,801 and 154,970
     - release_13_views.rst
   * - mce_slice_low_power 1
     - placement of two bank arrangements (facing, stacked with a 6-row channel) and a wider Q gap; trial global route
     - -0.243 (placed, stacked)
     - -2.12
     - -
     - 327 (stacked), 1,921 (facing)
     - -
     - 44.2% utilization
     - lowpower_1_slice_placement.rst
   * - mce_slice_low_power 2
     - first full run stopped at global routing (449 overflow over the Q banks); placement of the stacked arrangement with 20 channel rows and of facing with 50, trial global route
     - -0.256 (placed)
     - -
     - -
     - 449, then 0 and 0
     - -
     - -
     - lowpower_2_bank_channel.rst
   * - mce_slice_low_power 3
     - GDS, views and sign-off without clock gates in the wrapper; a 33-cell rebuffer chain at global routing (-1.32 ns) taken out in a rerun; sign-off FAIL on port skew (0.526 ns at a chain end behind a clock gate) and the missing record row only
     - +0.340 (sign-off)
     - 0
     - +0.051
     - 0
     - 0
     - 818,200 with macros, 46.4%
     - lowpower_3_slice_run.rst
   * - mce_slice_low_power gate trial
     - the same slice with clock gates on each bank's write-data register and capture flops; slew and antenna repairs left incomplete, power only
     - -1.03 (global route)
     - -
     - -
     - 0
     - -
     - -
     - lowpower_3_slice_run.rst
   * - mce_slice_low_power 4
     - the gated wrapper with the chain-end rule; stopped after global routing, the correlator's registers 0.97 ns ahead of the gated capture flops
     - -1.03 (global route)
     - -
     - +0.08 (fast)
     - 0
     - -
     - -
     - lowpower_3_slice_run.rst
   * - mce_slice_low_power 5
     - run 3 with the chain-end rule; GDS, views, sign-off with --record: SIGNOFF PASS (29 checks, no release bars), 49.9945 mW
     - +0.351 (sign-off)
     - 0
     - +0.058
     - 0
     - 0
     - 521,234 without macros, 46.43%
     - lowpower_5_slice_signoff.rst
   * - mce_top_low_power 1
     - top on slice run 3; sign-off misses clock slew at one register (174 ps) and shift output hold at axi_clk_out (-0.039 ns); 213.415 mW
     - +0.268 (sign-off)
     - 0
     - -0.039 (shift, fast)
     - 0
     - -
     - -
     - lowpower_6_top.rst
   * - mce_top_low_power 2
     - top on slice run 5 with the register moved off the branch net and two buffers ahead of axi_clk_out; sign-off fails fanout 9 at one clock leaf and the power goal (213.40 mW)
     - -
     - 0
     - -
     - 0
     - 0
     - -
     - lowpower_6_top.rst
   * - mce_top_low_power 3
     - run 2 from the tree with the leaf fanout rule; sign-off with --record: SIGNOFF OPEN, only the power goal (213.44 mW against 212.0)
     - +0.351 (sign-off)
     - 0
     - +0.076
     - 0
     - 0
     - 159,627
     - lowpower_6_top.rst
   * - mce_slice_low_power 6
     - run 5 with buf_4 clock leaves; the rebuffer chains' removal stopped twice at global routing (GRT-0267, then overflow) until it ran on placement estimates and routed anew; sign-off with --record: SIGNOFF PASS, 46.498 mW
     - +0.457 (sign-off)
     - 0
     - +0.070
     - 0
     - 0
     - 513,606 without macros, 46.0%
     - lowpower_7_clock_leaves.rst
   * - mce_top_low_power 4
     - top on slice run 6 with the channel rows beside the slices blocked in hold repair; sign-off on the slice flow's views (transition budget written), then on the views in context with --record: every check passes, the goals fail only on the stale pending row of the power goal (199.43 mW against 212.0), which was removed; signed off again: SIGNOFF PASS (30 checks, no release bars)
     - +0.396 (sign-off)
     - 0
     - +0.093
     - 0
     - 0
     - 159,703
     - lowpower_7_clock_leaves.rst
   * - mce_top_low_power 5
     - run 4 with the paths from the slices' outputs repaired to a 0.35 ns hold margin, so that the top holds the slice's output budgets; the antenna ECO's diode placed into a run of fill cells; transition budget written again from its sign-off, views in context rebuilt; sign-off with --record: SIGNOFF PASS (30 checks, no release bars), 199.476 mW
     - +0.358 (sign-off)
     - 0
     - +0.085
     - 0
     - 0
     - 162,665
     - lowpower_7_clock_leaves.rst
   * - mce_top_low_power 6
     - run 5 with each endpoint behind a slice output repaired to its pin's output budget from the slice's insertion; transition budget and views in context again; sign-off with --record: SIGNOFF PASS (30 checks, no release bars), 199.470 mW; budgets at the four placements: minima held, 120 east-slice maxima over 2.2 ns at slow (up to 2.811 ns)
     - +0.391 (sign-off)
     - 0
     - +0.075
     - 0
     - 0
     - 162,784
     - lowpower_7_clock_leaves.rst
   * - mce_slice_low_power 7
     - run 6 with the collars' BIST_EN held two cycles past a core reset (six flops a slice), from synthesis, and a diode that the slew and antenna ECO puts beside u_ref/u_bank0/A_ADDR[5] (strict antenna deck 243.3 without it, no marker with it); sign-off with --record: SIGNOFF PASS (29 checks, no release bars), 46.194 mW
     - +0.461 (sign-off)
     - 0
     - +0.053
     - 0
     - 0
     - 515,409 without macros, 46.1%
     - lowpower_8_reset_mends.rst
   * - mce_top_low_power 7, attempts 1 and 2
     - the AXI reset gates held beside their pins; the first held the shared test_mode inverter too (-3.15 ns at global routing in the flow's own timing of test_mode, stopped); the second held the pin's shared inverter, and the shift-mode reset bound missed by 0.026 ns at the timing ECO's check, whose repair stopped with RSZ-0074
     - -0.026 (shift, timing ECO check)
     - -
     - -
     - 0
     - -
     - -
     - lowpower_8_reset_mends.rst
   * - mce_top_low_power 7
     - the gates' shared inverter copied; sign-off on the views in context of run 6's transition budget failed only slew at 41 slice inputs; budget written again from run 7, views rebuilt; GDS merged again with slice run 7 after its ECO; sign-off with --record: SIGNOFF PASS (30 checks, no release bars), block 198.285 mW
     - +0.270 (sign-off)
     - 0
     - +0.103
     - 0
     - 0
     - 163,127
     - lowpower_8_reset_mends.rst
   * - mce_top_low_power 7, budget ECO
     - a delay cell in front of u_slice0/vout_data[46]'s pickup register (-0.060 ns under its -0.050 ns output minimum at slow before, +0.164 after); six slice input transitions up to 0.27 ps under the budget, which was written again; sign-off with --record on the views in context from it: SIGNOFF PASS (30 checks, no release bars)
     - +0.270 (sign-off)
     - 0
     - +0.103
     - 0
     - 0
     - 163,142
     - lowpower_9_budget_eco.rst
   * - mce_slice_reset, mce_slice_eco1_reset, mce_slice_120mhz_reset, trial
     - the reset ECO's hold flops on collar_en_q's own clock leaf and scan enable: electrical fails the fanout limit (10 against 8) in every mode; equivalence stops on a cell and a net of one name
     - +0.357 (release 1.0.1)
     - 0
     - -
     - 0
     - 0
     - -
     - reset_1_releases.rst
   * - mce_slice_reset
     - release 1.0's final slice with the reset ECO: 12 cells, 24 nets routed again; sign-off with --record: SIGNOFF PASS (30 checks, no release bars), 55.67 mW
     - +0.357 (sign-off)
     - 0
     - +0.036
     - 0
     - 0
     - 467,547, 52.2%
     - reset_1_releases.rst
   * - mce_slice_eco1_reset
     - release 1.1's final slice with the reset ECO: SIGNOFF PASS (30 checks, --record)
     - +0.357 (sign-off)
     - 0
     - +0.036
     - 0
     - 0
     - 467,547, 52.2%
     - reset_1_releases.rst
   * - mce_slice_120mhz_reset
     - the grade's final slice with the reset ECO: SIGNOFF PASS (30 checks, --record), 58.79 mW
     - +0.442 (sign-off)
     - 0
     - +0.065
     - 0
     - 0
     - 481,242, 53.0%
     - reset_1_releases.rst
   * - mce_top_reset, mce_top_eco1_reset, mce_top_120mhz_reset, trials
     - the top ECO's gates and test_mode chain: chain legalized into the spine; antenna ratios 383 and 281 on the chain and 1.0 to 1.2's valid nets; the grade's pin to pin 0.726 ns, then 0.571 ns and 0.534 ns against 0.533 ns; an a21o missed by 12 ns in shift; a gate on the port net fails port_buffers; a cell and a net of one name
     - -0.193 to -0.001 (grade, reset path)
     - -
     - -
     - 0
     - -
     - -
     - reset_1_releases.rst
   * - mce_top_reset
     - release 1.0's final top with the reset ECO: 13 cells; sign-off with --record: SIGNOFF PASS (31 checks, no release bars), 235.56 mW
     - +0.218 (sign-off)
     - 0
     - +0.037
     - 0
     - 0
     - 143,742
     - reset_1_releases.rst
   * - mce_top_eco1_reset
     - release 1.1's final top with the reset ECO: SIGNOFF PASS (31 checks, --record)
     - +0.218 (sign-off)
     - 0
     - +0.032
     - 0
     - 0
     - 143,775
     - reset_1_releases.rst
   * - mce_top_120mhz_reset
     - the grade's final top with the reset ECO, 14 cells; transition budget written from its sign-off timing and the slice views in context from it; SIGNOFF PASS (31 checks, --record), 249.00 mW
     - +0.023 (sign-off, axi_aresetn to s_axi_rvalid)
     - 0
     - +0.058
     - 0
     - 0
     - 155,244
     - reset_1_releases.rst

Records made on the run of record (slice run 10 and top run 6) without
building anything:

.. list-table::
   :header-rows: 1

   * - record
     - contents
   * - risk_1_memory_paths.rst
     - test logic on the macros' functional paths, by pin class
   * - risk_2_spine_bist.rst
     - the MBIST bus across the spine, per slice, beside the stream data
   * - risk_3_functional_margin.rst
     - the top's and the flat design's setup margin with and without scan paths
   * - atspeed_1_record.rst
     - MBIST and scan shift on the final netlist with back-annotated delays
   * - density_1_filled_copies.rst
     - metal density on filled copies (made on slice run 9 and top run 5)
   * - trace_1_open_causes.rst
     - the D change 2 ps before a clock edge in the at-speed shift, and the 96 fF on a BIST return gate
   * - atspeed_2_model_paths.rst
     - the at-speed cell models' conditional paths, rewritten so that every arc has its delay
   * - eco_1_tests.rst
     - release 1.1's bench cases, and their failure on the release 1.0 RTL
   * - eco_1_release_1_1.rst
     - release 1.1 by ECO: netlist change, routing, frozen figures, timing before and after, at-speed runs
   * - grade_120_forecast.rst
     - the 120 MHz grade's margin forecast by path class, from release 1.0's run of record
   * - grade_120_trace.rst
     - the flat check against sign-off: the Liberty files and the port budgets' reference, traced and corrected
   * - grade_120_closure.rst
     - the grade's closure runs, their causes and fixes
   * - grade_120_record.rst
     - the run of record of release 1.2: verdicts, slack before and after, path classes, own checks, gate level
   * - grade_120_antenna_margin.rst
     - the grade slice's 10% antenna margin, the gates it mended and the strict deck
   * - grade_120_capacitance.rst
     - sign-off's capacitance scale in the grade's flow, and the flow's worst setup against sign-off's
   * - grade_120_view_trace.rst
     - the views' error against flat timing traced, the derates and transitions added, the parent check's tolerance
   * - grade_120_view_paths.rst
     - paths through a slice in the top's sign-off against flat timing, before and after the views were corrected
   * - release_13_views.rst
     - the run of record of release 1.3: transition budgets, views in context, the top's min and max views, the grade's top signed off on them, paths and registers against flat timing, the parent check
   * - power_1_release_1_1.rst
     - release 1.1's workload power by group, unit and macro, from sign-off's own activity, against the plan's macro estimate
   * - lowpower_3_slice_run.rst
     - the derivative slice's first sign-off, its power against release 1.1 and the clock-gate trial
   * - lowpower_5_slice_signoff.rst
     - the derivative slice signed off (run 5)
   * - lowpower_6_top.rst
     - the derivative's top runs 1 to 3, the fixes of its tree and forwarded clock, and the block's power
   * - lowpower_7_clock_leaves.rst
     - the clock tree's leaf buffers as the cause of the missed goal, the trial, slice run 6 and top run 4, and the power after
   * - lowpower_8_reset_mends.rst
     - the two reset faults mended in the derivative, their tests before and after, slice run 7 with its ECO diode for the strict antenna deck, and top run 7 with the AXI reset gates beside their pins
   * - lowpower_9_budget_eco.rst
     - the derivative top's delay cell for the slice's output minimum at u_slice0/vout_data[46], the transition budget written again, and the top views' input-to-output arc
   * - reset_1_releases.rst
     - the reset mends of releases 1.0 to 1.3 by ECO: the tests before and after, the trials of both stages, and the six levels signed off
   * - grade_120_reset_trace.rst
     - the grade's flat worst of 672f32e (a scan input) and the slice reset path, stage by stage
