mce_slice run 2: first placement of the RTL
===========================================

The first complete RTL of the slice was taken through synthesis, floorplan,
scan replacement, grid, timing-driven global placement, scan stitching and
legalization (``make slice-place``). Timing is at the slow corner with ideal
clocks and placement parasitics, from the flow's constraints, which time both
clocks and leave scan_en and test_mode free.

The CORDIC misses by 2 ns
-------------------------

The placed design missed setup by 2.28 ns. With the core one row higher (run
1) it missed by 2.04 ns, and 45 of its 100 failing endpoints were in the angle
unit, the rest in u_sincos (22, worst -1.12 ns), u_rotator (16, -0.90 ns),
u_corr (9, -0.48 ns) and the accumulator write data (8, -0.40 ns)::

    Startpoint: u_cordic.pre_valid_q$_DFF_PN0_
    Endpoint: u_cordic.x_q[21]$_DFFE_PP_
         10.37   data arrival time
          8.09   data required time
         -2.28   slack (VIOLATED)

The path has about 60 cells: the select of the pre-rotated start values, a variable
shift of y by the even iteration index, a 22-bit add, the sign of the result,
a second variable shift by the odd index and a second 22-bit add, all in one
cycle. The synthesized netlist alone, with no wires, already missed by 2.71 ns
on u_cordic (42 endpoints) and by 0.23 ns on u_sincos, so the cause is the
depth of the RTL and not the placement. Setup repair could not move it::

    [WARNING RSZ-0062] Unable to repair all setup violations.

The path was handed back to the RTL (start, end and stages as above). Run 3 is
on the RTL that followed, in which the angle unit and the sine evaluator are
pipelined differently.

Synthesis and placement settings
--------------------------------

On this RTL the settings of the flow were compared at the same floorplan.
Each row changes one setting from the first.

.. list-table::
   :header-rows: 1

   * - variant
     - synthesized cells
     - WNS (ns)
     - TNS (ns)
   * - ABC area script, density 0.60, timing-driven
     - 31,721
     - -2.04
     - -71.0
   * - ABC speed script
     - 38,630
     - -2.67
     - -158.8
   * - Yosys Booth multipliers (``SYNTH_ARGS = -booth``)
     - 28,607
     - -2.30
     - -76.3
   * - density 0.45
     - 31,721
     - -2.89
     - -121.2
   * - density 0.70
     - 31,721
     - -2.04
     - -63.3
   * - placement not timing-driven
     - 31,721
     - -9.55
     - -830.9
   * - setup repair after placement (300 iterations)
     - 31,721
     - -2.10
     - -66.1

The ABC area script (``ABC_AREA = 1``) and timing-driven placement stay. Setup
repair gained nothing while the CORDIC failed, and joined the placement stage
in run 3, where it closes what is left. Timing-driven placement ran without a crash with
scan flops in the netlist. Density 0.70 replaced 0.60: it gave the same WNS, a
better TNS and 5% less wire, and global routing still found no overflow
(Metal2 34.4%, Metal3 31.3% against 37.1% and 34.3%).

Not checked here
----------------

Hold, the clock tree and routing were not run. The figures of this table rest
on the first RTL and are superseded by run 3.
