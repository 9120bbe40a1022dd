mce_slice run 3: placed timing, chains and views
================================================

The slice was built from a clean folder through placement, checks and the early
sign-off run (``make slice-ci``), and its views were written from the placed
database (``make slice-views``). The RTL changed twice during the run: the
angle unit and the sine evaluator were pipelined again after run 2, and a later
version changed the rotator, the wrappers and the slice top. The timing table
gives both versions; every other figure is from the later one. Timing is at the slow
corner (slow_1p08V_125C), with ideal clocks, placement parasitics, 5% derates
and 0.26 ns of setup uncertainty. Every figure of this run is an estimate
before the clock tree and routing.

.. image:: mce_slice_place.png

The macros u_ref, u_acc_i and u_acc_q lie west to east on the south edge with
their pins facing north. The voxel pins are at the west and east ends of the
north edge, the spine pins in the middle of it.

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - without buffers
     - flops
     - cell area (um2)
   * - synthesis
     - 32,570
     - 26,400
     - 2,442
     - 412,199
   * - floorplan (buffers removed, ties split)
     - 29,334
     - 29,334
     - 2,442
     - 373,046
   * - placed, stitched and repaired
     - 31,881
     - 29,330
     - 2,442
     - 428,396

The counts leave out the three macros (451,950 um2). Of the placed cells, 2,936
are tie cells, most of them on the reset pins of flops without a reset, and 38
are the RTL's clock gates. The core is 2,100 x 884.52 um (234 rows) in a die of
2,109.6 x 895.86 um, sized for 52% with 25% growth over the buffer-free netlist
with scan. Placed utilization is 47.4% (cells and macros over the core).

Timing
------

.. list-table::
   :header-rows: 1

   * - RTL and placement
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - second RTL, without setup repair
     - -0.56
     - -4.61
     - 21 (u_rotator 18, u_corr 3)
   * - second RTL, ``repair_timing -setup`` before legalization
     - -0.06
     - -0.20
     - 8 (u_corr, u_rotator)
   * - third RTL, with setup repair
     - -0.12
     - -0.15
     - 2 (u_corr)

The goal for this stage was about 5% of the period (-0.43 ns). Repair upsized
four cells on the second RTL and one on the third. The worst path left::

    Startpoint: align_data_q[0][65]$_DFF_P_
    Endpoint: u_corr.real_high_q[24]$_DFF_P_
         6    0.15    0.97    0.93    0.93 ^ align_data_q[0][65]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     ...
                                  8.20   data arrival time
                                  8.07   data required time
                                 -0.12   slack (VIOLATED)

Its launch flop drives 150 fF with a 0.97 ns slew, so repair after the clock
tree has a cheap fix for it. The other paths are 40 to 45 cells of the
multiplier and adder of u_corr and u_rotator. By mode, from the mode SDCs:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ns)
     - setup TNS (ns)
   * - func
     - -0.12
     - -0.15
   * - shift
     - 19.73
     - 0
   * - mbist
     - -0.12
     - -0.15

Hold was read once, in functional mode with ideal clocks, and misses by 0.57
ns (TNS -27.6 ns) at the macros' B_DIN pins::

    u_acc_q.u_macro/B_DIN[3] (RM_IHPSG13_2P_512x32_c2_bm_bist)    0.91    0.34   -0.57 (VIOLATED)

This is the SRAM input hold of the plan, which the early clock tap and delay
cells are to cover after the tree.

Congestion
----------

A trial global route of the placed slice (``make slice-reports``) found no
overflow, with 1,562,522 um of wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          127232         45413           35.69%             0 /  0 /  0
    Metal3          223582         67431           30.16%             0 /  0 /  0
    Metal4          314589         18945            6.02%             0 /  0 /  0
    Metal5          392005         17098            4.36%             0 /  0 /  0
    Total          1057408        148887           14.08%             0 /  0 /  0

Scan chains
-----------

All 2,442 flops were replaced by sg13g2_sdfrbpq_1 and stitched by location
into four chains of 611, 610, 611 and 610 flops between scan_in[3:0] and
scan_out[3:0]. The RTL's ties on scan_out were removed. The slice has no
synchronizer, so no chain can end on a first stage.

Checks
------

``scripts/check_floorplan.py`` passed every rule on the placed database. On a
copy of the second RTL's database with u_ref turned to R0 about its origin (which also lifts it by its
height), vin_valid moved to the north edge and chain 2 cut after 99 flops, it
failed::

    FAIL macro row: bottom edges at [0.0, 219.77] um
    FAIL macro row flush: south die edge gaps [219.77, 0.0, 0.0] um
    FAIL macro orientation *u_macro: 3 macros, wrong: ['u_ref.u_macro R0']
    FAIL macro pins u_ref.u_macro: 376 on south
    FAIL macro halo: 4255 cells inside 14.4,0,14.4,10 um, first [...]
    FAIL pin edge west: 44 of 45 on the west edge, not: ['vin_valid']
    FAIL chain scan_in[2]: 99 flops, then 0 scan continuations after u_kernel_buffer.g_entry\[21\].word_q\[18\]
    FAIL flops on chains: 1930 of 2442 scan flops, missing [...]
    check_floorplan: 8 rules failed

A missing database fails too. ``flow/mce_slice/check_modes.tcl`` found each
mode's SDC clean, and failed on a copy of func.sdc that named a port
``scan_enable``::

    [WARNING STA-0366] port 'scan_enable' not found.
    Warning: There is 1 input port missing set_input_delay.

``signoff run signoff/mce_slice.toml --early`` gave SIGNOFF PARTIAL, with lock,
constrained (26 items), exceptions (3) and sdc (29) passing in all three modes.

Run time
--------

From a clean folder on 4 threads, ``make slice-ci`` took 4 min 39 s on the
second RTL: synthesis 47 s in Yosys, floorplan 2.4 s, scan replacement 0.8 s,
grid 1.5 s, placement 126 s, the floorplan check and the three mode checks
about 30 s, and the early sign-off run about 30 s. On the third RTL placement
took 100 s. The three timing views took 4 to 6 s each.

Not checked here
----------------

The clock tree, hold repair, routing, extraction, IR drop and the full sign-off
run were not done. The views are written from placement parasitics with ideal
clocks and carry no clock latency, so the top's figures from them are
estimates. The outline follows the synthesized area, so it grew from 880.74 to
895.86 um over the three RTL versions, and the top's floorplan must follow it.
