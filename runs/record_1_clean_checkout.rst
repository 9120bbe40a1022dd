Run of record: slice run 10 and top run 6 from a clean checkout
===============================================================

Both levels were built and signed off by one ``make signoff THREADS=6``,
run in a fresh clone of commit 93dec7a with an empty ``build`` folder and an
empty HOME, with only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set. Every
layout stage ran at the pinned ``LAYOUT_THREADS`` of 8 (the slice's ORFS
synthesis, every OpenROAD session of both levels and both routers); THREADS
sets only the sign-off runs' ``-j`` and the own checks. The run took
4,596 s (76.6 minutes) and ended with exit status 0. Afterwards
``make slice-release THREADS=4`` and ``make top-release THREADS=6`` ran the
release bars on the same layouts.

.. list-table:: Phases, wall clock
   :header-rows: 1

   * - phase
     - minutes
   * - slice synthesis (ORFS)
     - 1.3
   * - slice floorplan to GDS (detailed route 708 s, hold ECO 246 s)
     - 20.9
   * - slice views, three corners
     - 0.3
   * - slice sign-off, beside the top from synthesis to GDS (top detailed route 642 s)
     - 18.3 (top 14.1)
   * - top sign-off, beside the strict antenna deck (12 minutes) and the layout checks
     - 26.2
   * - own checks: flat timing, scan shift, four-state, IR split
     - 7.4
   * - hand-off views and their two checks
     - 2.3

Slice run 10 reproduces slice run 9: its ``final.def`` and ``final.v`` are
equal to run 9's byte for byte, and so are its three timing views. Its
sign-off figures are therefore run 9's. Top run 6 is new, with the
single-corner repair sessions, the annotated slice abstract and the reworked
ECO stage of the same commit.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - mce_slice (run 10)
     - mce_top (run 6)
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - ``--release``
     - PASS, 30 checks, 846 s
     - PASS, 31 checks, 1,521 s
   * - setup, slow corner
     - +0.360 ns
     - +0.221 ns (func, mbist), +0.657 ns (shift)
   * - hold, all corners
     - +0.028 ns (fast)
     - +0.033 ns (shift, fast, ``axi_clk_out``), +0.100 ns (func)
   * - die
     - 2,109.6 x 850.5 um, 1,794,215 um2 (goal 1,800,000)
     - 4,356.96 x 2,033.64 um, 8,860,488 um2 (goal 8,890,000)
   * - utilization
     - 52.2%
     - -
   * - static IR drop
     - 0.099%
     - 0.248%
   * - power, workload
     - 55.6 mW
     - 235.4 mW with four slices
   * - clock slew, skew
     - 57.8 ps, 0.602 ns
     - 42.8 ps, 0.469 ns
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

.. list-table:: Own checks on the same layouts
   :header-rows: 1

   * - check
     - result
   * - flat timing, func/shift/mbist, slow and fast
     - PASS, setup +0.040 ns (func, mbist), hold +0.021 ns (fast, every mode)
   * - scan shift, 18 chains
     - PASS, 10,954 flops, longest chain 631
   * - four-state reset, RTL and netlist
     - PASS, 80 samples of 10 control outputs, none unknown
   * - IR split
     - PASS, 0.099% + 0.248% = 0.347% against 1.5% a level
   * - strict antenna deck on the merged GDS
     - PASS, no marker
   * - slice utilization and chains
     - PASS, 52.2%, four chains, longest 631 flops
   * - channel, TopMetal2 spacing
     - PASS, 39.84 um with no logic, 0 places
   * - hand-off placements and parent timing
     - PASS, every slice pin within budget in all three modes and corners;
       every top port within 0.35 ns of sign-off (largest +0.309 ns, slow)

The functional margin without scan paths is in risk_3_functional_margin.rst:
the top alone has +0.523 ns on functional paths, against +0.221 ns that
the scan inputs set, and flat timing has +0.040 ns either way.

Misses burned down by class
---------------------------

The misses below were found in a rehearsal of the top's new flow on slice
run 9's views (the top flow of commit 9189a24) and in the first attempt at
this run, which was stopped in the top's routing when the rehearsal failed.
The run of record is the second attempt. Setup, slew and capacitance, IR,
LVS and the outline goals had no miss in either.

Routing (DRC)
~~~~~~~~~~~~~

::

    violation type: Short
        srcs: inst:u_slice0 net:net3218
        bbox = (2123.9000, 826.0400) - (2124.1000, 888.3000) on Layer Metal5
    violation type: Short
        srcs: inst:u_slice2 net:net3223
        bbox = (2239.1000, 855.8600) - (2239.3000, 888.3000) on Layer Metal5

Detailed routing ended with four shorts on two nets. Global routing had
178 gcells of overflow left, at the channel's mouths, and it took these
two nets, from repeaters in the channel to the spine, across the corners of
slices 0 and 2, where every layer is blocked. Top run 4 had the same kind
of overflow and its router cleared it, so the congestion itself was not
new. The ECO stage (``flow/mce_top/antenna_eco.tcl``) now takes up every net
that the router's report names: it reconnects an input so that incremental
global routing routes the net anew, then replaces its guides by the parts
of its pins' box that lie outside every slice.

.. list-table::
   :header-rows: 1

   * - step
     - violations
   * - detailed route
     - 4
   * - ECO, incremental global route alone
     - 2 (net3223 across slice 2 again)
   * - ECO, guides clear of the slices (top run 6)
     - 0

ECO placement
~~~~~~~~~~~~~

::

    [INFO DPL-0035]  antenna_eco_1
    [ERROR DPL-0036] Detailed placement failed.

The ECO stage puts a diode beside every gate within 10% of its antenna
limit (two in top run 6). One gate, ``output1254``, stands among the port
buffers at the die edge, and no fill cell lay within the 6 um of its row
that the stage cleared. The stage now clears fill in the gate's row and the
rows above and below, from 10 um outwards to at most 80 um, until twice the
diode's width is free.

Port budgets
~~~~~~~~~~~~

The new hand-off check of the slice's budgets at its four placements found
the top's ``vout_*`` paths using up to 2.096 ns of the 2.0 ns budget at the
slow corner (``u_slice2``) and up to 33 ps less than the 0 ns minimum at the
fast corner, on slice run 9 and top run 5. Sign-off and flat timing passed
on these paths, because the slice's own paths to ``vout_*`` are short. The
budgets are now 2.2 ns and -0.05 ns (``constraints/mce_slice/interface.sdc``
and ``signoff/mce_slice.toml``), and the check passes on the run of record
with 12 ps of margin at the least. The slice's layout did not change.

Hold repair and corners
~~~~~~~~~~~~~~~~~~~~~~~

The top's hold repair already ran one corner a session (since top run 3),
but its clock tree stage, its setup repair and its reports loaded the slow
and the fast corner together. With both loaded, the combinational
``axi_clk`` takes the slow corner's latency up to its gate at the fast one
too, so the reports showed up to 2.1 ns of false hold misses, and the clock
tree stage aimed the AXI clock gate at a wrong mean arrival. Every session
of the top's flow now loads one corner, and the routed design is reported
at each corner in a session of its own (``flow/mce_top/final_report.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - top run 4 and 5, two corners loaded
     - top run 6, one corner a session
   * - AXI clock gate
     - behind 7 buf_8, aimed at 2.626 ns
     - behind 1 buf_8, aimed at 1.459 ns
   * - hold buffers, fast session
     - 392 (319 endpoints)
     - 360 (308 endpoints)
   * - hold buffers, slow session
     - 45
     - 45
   * - buffers in the final top
     - 2,827
     - 2,789
   * - flow's final report, fast hold
     - -1.913 ns (false)
     - +0.099 ns (sign-off +0.100 ns in func)

The shorter AXI clock path moves ``axi_clk_out`` earlier, and its output
hold in the shift mode, at +0.033 ns at the fast corner, is now the top's
smallest hold slack.

Antenna
~~~~~~~

No miss. The slice abstract now gives its pins' antenna gate and diffusion
areas (``scripts/lef_antenna.py``). With it, OpenROAD's check on top run 5's
routing found 0 violations and reported the slice pins' ratios (for
``u_slice0/vin_valid`` a partial ratio of 54.3 on Metal3). Top run 6's
router repaired 7 nets with jumpers after global routing and the ECO stage
added two diodes; the strict deck shows no marker.

Not checked
-----------

The release runs were separate commands after ``make signoff``, on the same
clone and layouts, not part of its wall time. The outputs of the run live in
the clone's ``build`` folder, outside the repository; ``runs/signoff.csv``
was brought to these figures from the two ``report.json`` files. The
at-speed gate-level runs with back-annotated delays are recorded apart.
