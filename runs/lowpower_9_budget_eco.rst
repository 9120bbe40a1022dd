mce_top_low_power run 7 with the budget ECO, and the top views' reset arc
=========================================================================

Two things that held on top run 6 broke with top run 7 and the AXI reset
gates (``runs/lowpower_8_reset_mends.rst``). The check of the slice's port
budgets at its four placements read one output under its minimum, and the
top's hand-off views stopped at the gates' combinational arc.

Port budget minimum
-------------------

``make views-lowpower`` on top run 7, at slow in each mode::

  func,slow,u_slice0,R0,vout_data[46],output,core_clk,-0.050,2.200,-0.060,0.605,over

At typ and fast the same pin read -0.044 and -0.049 ns, the only other
figures within 0.015 ns of the minimum. Its pickup register in the
collector takes the pin's net directly, and the top's hold stage, which
aims at the slice's output budget from placement estimates, had left it
10 ps short once the top was routed and extracted.

``flow/mce_top/budget_eco.tcl`` puts an sg13g2_dlygate4sd1_1 in front of
every register behind the slice outputs that ``TOP_BUDGET_HOLD_PINS`` names,
on ``eco_timing.odb``, with every other cell locked, and routes the two
nets. Only the derivative sets the list (``LP_BUDGET_HOLD_PINS`` in
``flow/lowpower.mk``). Otherwise the stage copies ``eco_timing.odb``, so the
other releases' layouts stay as they were. One cell was added, and one net
besides the new one was routed again.

.. list-table:: u_slice0/vout_data[46], output minimum -0.050 ns, used
   :header-rows: 1

   * - corner
     - top run 7
     - with the budget ECO
   * - slow
     - -0.060
     - 0.164
   * - typ
     - -0.044
     - 0.094
   * - fast
     - -0.049
     - 0.048

The placement check now fails on 45 budgets, the 15 east-slice maxima of
``runs/lowpower_7_clock_leaves.rst`` in each mode, against 48 before. The
maxima are unchanged, up to 2.807 ns against 2.2 ns.

Transition budget
-----------------

The rerouted lane net lies in the channel beside ``u_slice2``'s inputs, and
six of their transitions fell up to 0.27 ps below the budget's smallest
edges::

  slice_transitions: vin_data[29] at slow: 0.30768 ns (u_slice2 func) below the smallest budgeted 0.30795 ns
  slice_transitions: FAIL, 6 pins outside the budget of constraints/mce_slice/transitions_lowpower.csv

The budget was written again from the top's sign-off (``make
transition-budget-lowpower``), which moved nine ends by at most 0.27 ps,
and the slice views in context were written from it. The top was then
signed off on them with ``--record``, and the budget check passes::

  SIGNOFF PASS mce_top_low_power: 30 passed; not applicable: frozen, rebuilt, faults, record
  slice_transitions: PASS, 198 pins and corners within constraints/mce_slice/transitions_lowpower.csv on all four slices in func, shift, mbist

.. list-table:: top sign-off
   :header-rows: 1

   * - figure
     - top run 7
     - with the budget ECO
   * - setup, slow, ns
     - +0.270
     - +0.270
   * - hold, fast, ns
     - +0.103
     - +0.103
   * - block power, mW
     - 198.285
     - 198.285
   * - IR drop, top
     - 0.2135%
     - 0.2135%
   * - cell area, um2
     - 163,127
     - 163,142

The first attempt at this sign-off went through ``make
top-lowpower-signoff``, whose sub-make saw the checkout's new file dates and
began to build the top again from floorplan. It was stopped during global
routing, before any stage that the ECO reads, and the sign-off was run on
its own.

Views
-----

``flow/mce_top/view_pair.tcl`` now times each input in an output's fanin
alone, as ``write_timing_model`` does, and writes the input-to-output arc
late and early. The late tables match the model within 5 fs at every
corner. Paths from input ports are left out of the clocked arcs, or the
reset pin's path would have become the early clock edge of both outputs
(0.384 ns for 4.607 ns at slow). With the new pair the parent check passes::

  handoff_parent_timing: PASS, no port kinder in the parent than 0.005 ns against sign-off and flat timing

The reset arc itself is 0.29 ns pessimistic on hold in the parent at slow,
as the rest of the AXI4-Lite class. Release 1.0's top gives byte-identical
views in pair mode at slow.

Checks run again
----------------

On the top with the budget ECO and its sign-off, each passing:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, three modes
     - setup +0.284 ns (func, slow), hold +0.069 ns (fast)
   * - IR split
     - pass
   * - strict antenna deck, merged GDS
     - no marker
   * - scan shift
     - 18 chains, longest 692, 11,957 scan flops
   * - four-state after reset
     - 0 unknown of 80 samples, RTL and netlist
   * - TopMetal2 spacing, channel
     - 0 places; 39.84 um, no logic
   * - floorplans against release 1.0
     - pass at both levels
   * - AXI reset pin to BVALID and RVALID
     - 0.478 and 0.471 ns against 0.88 ns

Not run again: the slice's own checks (its layout did not change), the
gate-level runs with delays, the full gate-level mbist run, and a run of
record.
