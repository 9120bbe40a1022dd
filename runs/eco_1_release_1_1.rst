Release 1.1, ECO 1: zero bound and identifier on the release 1.0 layouts
========================================================================

Release 1.1 widens the slice's zero test to [-1024, 1023] and changes the
identifier to ``0x4D434502``. Both changes are scripted stages on the
release 1.0 final databases that the same ``make signoff`` builds
(``eco/eco1/rules.mk``), so the frozen RTL and flow still rebuild 1.0. The
patched RTL is synthesized with the release 1.0 settings only for the
equivalence check. The bench cases of the change are in
``runs/eco_1_tests.rst``.

Run of record
-------------

One ``make signoff THREADS=6`` in a clean clone with an empty build folder
and an empty HOME, started at commit 8ec6a35. Before the ECO levels' sign-off
the clone was brought forward to commit b845a22, whose two commits add only
documents and the ECO levels' rows of ``runs/signoff.csv``, which sign-off's
record check reads; no input of a layout stage changed. It ended with exit 0 in 6,457 s.

* ``mce_slice`` (slice run 11) and ``mce_top`` (top run 7): SIGNOFF PASS, 30
  and 31 checks. Their final DEF equal slice run 10's and top run 6's byte
  for byte, so they are the release 1.0 run of record rebuilt.
* ``mce_slice_eco1``: SIGNOFF PASS, 31 checks. ``mce_top_eco1``: SIGNOFF PASS,
  32 checks, levels included.
* The release targets of ``make release``, run afterwards on the same layouts
  as two make commands: ``--release`` passes on
  all four levels (30, 31, 31 and 32 checks).
* Own checks on release 1.1: flat timing, scan shift of all 18 chains
  (10,954 flops, longest 631), four-state reset of the patched RTL and of the
  netlists, IR split (0.099% and 0.248%, 0.347% together), strict antenna on
  the merged GDS (no marker), slice utilization and chains, channel (39.84
  um, no logic) and TopMetal2 spacing (0 places) all pass. ``make views`` built both
  releases' hand-off views, and release 1.1's hand-off checks pass: the
  slice's budgets at its four placements in every mode and corner (smallest
  margin 0.012 ns) and the top's views in a parent within 0.35 ns of
  sign-off (largest difference +0.309 ns).
* The ECO stages' outputs equal those of the trials on the run of record's
  databases in the working build byte for byte (final DEF and netlist of both
  levels), so the at-speed runs below, made on those, are on this netlist.

Netlist change
--------------

``scripts/eco1_plan.py`` finds every object on the release 1.0 final
netlist by query: the sum registers ``u_corr.sum_real[*]`` and
``u_corr.sum_imag[*]``, the zero-test register ``u_cordic.scale_zero_q``,
the read data registers ``u_regfile.s_axi_rdata[0]`` and ``[1]``, the read
handshake registers and the AXI ports. Instance and net names below are
those of the run of record, as the plan printed them.

Slice, metal only. 36 gates feed the zero-test register and nothing else.
Eight of their inputs take bit 8 or 9 of a sum, directly or through an
inverter that other logic shares. Each moves to the net of bit 10 of the
same sum in the same polarity, which gives "bits 37 to 10 all equal"
whatever the tree's structure. The plan then evaluates the rewired gates
on 3,644 sums, the edges of both bounds on each axis and random values,
in each of the three states in which the register loads, and finds 0
results against [-1024, 1023]. Held to the old bound instead
(``--bound-bit 8``), the same check reports 2,199 and stops, which shows
that it can fail.

.. list-table::
   :header-rows: 1

   * - gate
     - pin
     - from
     - to
   * - ``_40366_`` (nand4_1)
     - B, D
     - ``_18446_``, ``_18451_`` (inverted ``sum_real[9]``, ``[8]``)
     - ``_18475_`` (inverted ``sum_real[10]``)
   * - ``_40380_`` (nor4_1)
     - B, D
     - ``_18446_``, ``_18451_``
     - ``_18475_``
   * - ``_40386_`` (nor4_1)
     - C, D
     - ``sum_imag[8]``, ``sum_imag[9]``
     - ``sum_imag[10]``
   * - ``_40398_`` (nor4_1)
     - C, D
     - ``_14413_``, ``_14403_`` (inverted ``sum_imag[8]``, ``[9]``)
     - ``_14494_`` (inverted ``sum_imag[10]``)

Top, three cells. The identifier constant is folded into the read
multiplexer: no gate of bit 1's input cone takes the identifier term, so no
gate has an input that could take it, and none of the 111 gates of bit 0's
cone gives bit 0's new function with one input tied to either constant
(all tried on the release 1.0 netlist, exhaustively over the cone's 27
inputs). The plan therefore adds three cells and moves the two registers'
D inputs to them. It checks over all 2^27 input patterns of the two cones
that an accepted read of address 0 now gives bit 0 = 0 and bit 1 = bit 0's
old value (1 out of reset, 0 in reset), and that every other case is
unchanged.

.. list-table::
   :header-rows: 1

   * - new cell
     - function
     - inputs
     - output
   * - ``eco1_id_decode`` (nor4_1)
     - an accepted read of address 0
     - ``_0196_`` (``araddr[7:4]`` not all zero), ``net3191``
       (``araddr[3]``), ``net3167`` (``araddr[2]``), ``net1406`` (read
       not accepted)
     - ``eco1_id_read``
   * - ``eco1_id_bit0`` (nor2b_1)
     - bit 0 cleared on it
     - ``eco1_id_read``, old D ``_0133_``
     - ``eco1_read_data0`` to ``s_axi_rdata[0]``'s D
   * - ``eco1_id_bit1`` (a21o_1)
     - bit 1 set to bit 0's old value on it
     - ``eco1_id_read``, ``_0133_``, old D ``_0132_``
     - ``eco1_read_data1`` to ``s_axi_rdata[1]``'s D

Each cell takes the sites of fill cells whose widths add up to its own, the
nearest such run to the two registers (8.6 to 26.6 um away): fill
``FILLER_265_610``, ``_614``; ``FILLER_265_561``, ``_565``;
``FILLER_264_559``, ``_563``, ``_565``. No other cell moves. The seven fill
cells are the only ones displaced, and fill is no start cell of sign-off's
placement check, so the frozen table needs no exception.

Routing
-------

Each stage removes the fill, routes the touched nets incrementally
(``global_route -start_incremental`` and ``-end_incremental`` with their old
wires destroyed, then ``detailed_route``), lays the fill again with the
release 1.0 command and writes ``routed.odb``.
``eco/eco1/restore_list.py`` then compares every net with release 1.0, and
``eco/eco1/finish.tcl`` gives the wires that the router wrote anew in place
their release 1.0 form before the final database, netlist and SPEF are
written.

Two effects of the router had to be undone so that only the changed nets
are routed again.

* With the clock nets' non-default rule in place, the router read the
  released clock wiring as spacing faults of that rule (double spacing),
  which the technology's rules don't have: 139 in its first iteration, 126
  of them on the unchanged release 1.0 slice too, on the kernel buffer's
  gated clock nets and their neighbours. It rerouted 74 untouched nets, 40
  gated clock nets among them. The stages now set the rule aside while
  routing. The unchanged database then routes with 0 faults and every wire
  where it was.
* The router writes every net's wire back. A clock net routed without its
  rule comes back with each segment marked as of default width (TAPER in
  the DEF), although it lies where it lay and the rule's widths equal the
  default widths. Sign-off's frozen check counted those 91 nets as rerouted
  (100 nets, against the goal of 9). ``restore_list.py`` now finds the nets
  that are unchanged but for those marks, and ``finish.tcl`` copies their
  release 1.0 wires back from the start database.

At the top the router moved five neighbours as well. Three of them
(``_0022_``, ``net802``, ``tile_count[24]``) ran on Metal2 across the sites
that the new cells took; the other two (``_0112_``, ``net1460``) made room
for them. The goal of at most 14 rerouted nets, nine planned and these five,
was set from that trial before the run of record.

Frozen check
------------

.. list-table::
   :header-rows: 1

   * - level
     - kept
     - cells added
     - removed
     - moved
     - resized
     - nets rerouted
   * - ``mce_slice_eco1``
     - ports, pins, pin order, outline, clock tree, base layers
     - 0
     - 0
     - 0
     - 0
     - 9
   * - ``mce_top_eco1``
     - ports, pins, pin order, outline, clock tree, placement
     - 3
     - 0
     - 0
     - 0
     - 14

Timing before and after
-----------------------

Sign-off's worst slack at the slow (setup) and fast (hold) corners, release
1.0 from the run of record of 1.0 (slice run 10, top run 6) and release 1.1
from the ECO levels of the run of record of release 1.1. ``output_*`` rows are the port budgets. The
slice's setup gained 0.3 ps on its worst path; the top's shift-mode setup
lost 1 ps; no other figure moved.

Slice (``mce_slice`` and ``mce_slice_eco1``):

============  =====  ======  =======  =======
check         mode   corner  1.0      1.1
============  =====  ======  =======  =======
hold          func   fast    +0.028   +0.028
hold          func   slow    +0.294   +0.294
output_hold   func   fast    +0.120   +0.120
output_hold   func   slow    +0.472   +0.472
output_setup  func   fast    +3.964   +3.964
output_setup  func   slow    +3.250   +3.250
setup         func   fast    +3.792   +3.792
setup         func   slow    +0.360   +0.361
hold          mbist  fast    +0.028   +0.028
hold          mbist  slow    +0.294   +0.294
output_hold   mbist  fast    +0.120   +0.120
output_hold   mbist  slow    +0.472   +0.472
output_setup  mbist  fast    +3.964   +3.964
output_setup  mbist  slow    +3.250   +3.250
setup         mbist  fast    +3.797   +3.797
setup         mbist  slow    +0.360   +0.361
hold          shift  fast    +0.028   +0.028
hold          shift  slow    +0.294   +0.294
output_hold   shift  fast    +0.120   +0.120
output_hold   shift  slow    +0.472   +0.472
output_setup  shift  fast    +24.329  +24.329
output_setup  shift  slow    +23.675  +23.675
setup         shift  fast    +22.544  +22.544
setup         shift  slow    +18.792  +18.792
============  =====  ======  =======  =======

Top (``mce_top`` and ``mce_top_eco1``):

============  =====  ======  ======  ======
check         mode   corner  1.0     1.1
============  =====  ======  ======  ======
hold          func   fast    +0.100  +0.100
hold          func   slow    +0.351  +0.351
output_hold   func   fast    +0.174  +0.174
output_hold   func   slow    +0.519  +0.519
output_setup  func   fast    +2.666  +2.666
output_setup  func   slow    +0.453  +0.453
setup         func   fast    +2.555  +2.555
setup         func   slow    +0.221  +0.221
hold          mbist  fast    +0.100  +0.100
hold          mbist  slow    +0.351  +0.351
output_hold   mbist  fast    +0.174  +0.174
output_hold   mbist  slow    +0.519  +0.519
output_setup  mbist  fast    +2.666  +2.666
output_setup  mbist  slow    +0.453  +0.453
setup         mbist  fast    +2.555  +2.555
setup         mbist  slow    +0.221  +0.221
hold          shift  fast    +0.100  +0.100
hold          shift  slow    +0.351  +0.351
output_hold   shift  fast    +0.033  +0.033
output_hold   shift  slow    +0.109  +0.109
output_setup  shift  fast    +4.641  +4.641
output_setup  shift  slow    +4.549  +4.549
setup         shift  fast    +5.725  +5.725
setup         shift  slow    +0.657  +0.656
============  =====  ======  ======  ======

Flat timing of both levels together (``make eco1-checks``, the release 1.0
figures from the run of record of 1.0), worst slack in ns:

======  ======  =====  ======  ======
mode    corner  check  1.0     1.1
======  ======  =====  ======  ======
func    slow    setup  +0.040  +0.040
func    slow    hold   +0.295  +0.295
func    fast    setup  +2.511  +2.511
func    fast    hold   +0.021  +0.021
shift   slow    setup  +0.469  +0.468
shift   slow    hold   +0.134  +0.134
shift   fast    setup  +4.634  +4.634
shift   fast    hold   +0.021  +0.021
mbist   slow    setup  +0.040  +0.040
mbist   slow    hold   +0.295  +0.295
mbist   fast    setup  +2.511  +2.511
mbist   fast    hold   +0.021  +0.021
======  ======  =====  ======  ======

The worst paths are the release 1.0 paths; none passes through a rewired
gate or a new cell.

The zero-test register itself, timed in ``sta`` from each sign-off run's
netlist, parasitics and effective SDC (func mode): setup +5.438 ns at the
slow corner and hold +0.304 ns at the fast corner, before and after.

At speed on the release 1.1 netlist
-----------------------------------

``make atspeed-eco1`` runs the at-speed set of ``doc/checks.rst`` on the
release 1.1 final netlist of both levels, with SDF from the ECO levels'
sign-off extraction and the patched bench and cases, and with the cell-model
copy whose every arc has its delay (``runs/atspeed_2_model_paths.rst``). The
runs were started by hand with the same command as the make target, the
full ``mbist`` run in a folder of its own (``mbist_full_<corner>``) with a
limit of 15,000 s, so that it could start before the other two.

.. list-table::
   :header-rows: 1

   * - run
     - slow_1p08V_125C
     - fast_1p32V_m40C
   * - ``mbist_fault +sram_fault=7``
     - PASS, 823 s
     - PASS, 823 s
   * - ``mbist_fault +sram_fault_mask=f7f``
     - PASS, 791 s
     - PASS, 826 s
   * - scan shift, 18 chains, 1,390 cycles at 50 ns
     - PASS, 1,781 s
     - PASS, 1,802 s
   * - ``mbist`` (three MBIST runs around two tiles)
     - PASS, 11,458 s
     - PASS, 10,922 s

The full ``mbist`` runs reach a verdict for the first time: the bench ends
with BENCH PASS after about 32,800 cycles (``$finish`` at 284.6 us at the
fast corner), each MBIST run takes 5,144 cycles, and the tiles' outputs
match the patched model. They ran at 2.9 to 3.0 cycles a second. Every run
reports 0 timing-check violations after the resets are released.
The slow-corner MBIST runs report 209 before it, 39 ns into the run while
the flops still hold their start values, which the checkers count apart
and which are not judged (as in ``runs/atspeed_1_record.rst``). In the shift
runs the timed macro model reports, for each macro, that its pin checks
never armed, because shifting keeps its enables moving; the macros are not
read in shift, and the release 1.0 shift runs gave the same lines.

What failed on the way
----------------------

* The first top trial named a new cell and a new net ``eco1_id_read``; the
  sign-off command's Yosys refused the netlist in the frozen check. The
  decode cell is now ``eco1_id_decode``.
* The plan's orientations came from the DEF (``FS``), which OpenDB names
  ``MX``; the top stage now converts them.
* ``restore_list.py`` stopped on the top's DEF, which has no non-default
  rules; it now takes that as no rule.
* A sign-off run of ``mce_top_eco1`` started beside the slice ECO's own run
  failed lvs and levels ("nothing shows that this macro is clean") until the
  slice's run had passed; ``make signoff`` orders them.
* The first ``mce_slice_eco1`` sign-off failed goals (100 nets rerouted
  against 9) and record (no row yet); see Routing. The record rows were
  written by ``--record`` runs on the trial layouts, which equal the run of
  record's.
