mce_slice_low_power run 7 and mce_top_low_power run 7: the reset mends
=======================================================================

Two faults at the reset interfaces were found in every release. A core
reset during an MBIST run cleared each collar's enable in the same clock
edge as its read and write enables, so BIST_EN fell at every macro in the
cycle after a BIST operation, which the macro datasheet forbids (section
Operation Tables: no operation one cycle before and after A_BIST_EN
changes). An AXI reset left BVALID and RVALID high until the synchronized
reset reached the register file, at up to two ``axi_clk_out`` edges with
``axi_aresetn`` low, against AMBA AXI4, section A3.1.2. Both are mended in
release 1.4 only, whose layouts were run again from synthesis. Releases 1.0
to 1.3 keep both faults, and the README and the integration notes (section
Resets) say so.

Mends
-----

The banked wrapper's collar (``lowpower/rtl/mce_sram_banked.sv``) drives
BIST_EN from its enable register and from two flops without reset behind
it, so BIST_EN falls two cycles after the enable, with every BIST enable
already low, however the run ends. Test mode still holds BIST_EN high with
the enables low.

The register file (``lowpower/rtl.patch``) gates BVALID and RVALID with the
``axi_aresetn`` pin, held open by ``test_mode`` so that the pin reaches no
output in shift. No register changes between clock edges. The path keeps
the reset pins' bound of one core period (``constraints/mce_top/func.sdc``,
which sign-off's func and mbist modes read), which leaves 0.88 ns from pin
to pin after the 7.8 ns output budget.

Tests before and after
----------------------

The sign-off bench gained both cases through ``lowpower/bench.patch``
(Gauze-MCE testbench, section Resets of the derivative). Built as sign-off
builds it and run on a copy with the wrapper and register file of commit
0f014a6, three runs fail and nine pass::

  reset_core: A_BIST_EN changes from 1 to 0 with a MEN high within two cycles before or at the change
              (u_slice0.u_ref.u_bank0, first of 24 banks, at each of the eight resets inside the run)
  reset_axi:  BENCH FAIL: 6 errors, BVALID or RVALID high at axi_clk_out edges 1 and 2 with axi_aresetn low
  reset_both: BENCH FAIL: 2 errors, BVALID high at edges 1 and 2

On the mended sources all twelve runs pass, and sign-off's lock, design,
bench, coverage and mutants pass on both levels (``make
ci-lowpower-function``), as do the bank checks and their wrong copies.

Slice run 7
-----------

``make slice-lowpower`` from synthesis. The wrapper adds six flops a slice
(33,802 synthesized cells against 33,747). Every stage followed run 6
closely: -0.26 ns after repair at global routing, as in run 6. Signed off
with ``--record``::

  SIGNOFF PASS mce_slice_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first build of both layouts was lost with its machine before the top's
sign-off had ended. Both were built again from synthesis at the same fixed
thread count: the slice's sign-off gave the same figures to the last digit,
and the top's timing ECO check (func and mbist +0.2326, shift +0.8571 ns)
and the transition budget written from its sign-off were the same as in the
first build, the budget but for the name of the sign-off run in its header.

Slice run 7, ECO: a diode at one bank's address pin
----------------------------------------------------

``make strict-antenna-lowpower`` on the merged top of run 7 failed, with the
same ten markers as the slice's own GDS::

  strict_antenna: Ant.b_Metal3 at polygon: (218.155,73.07;...;218.285,73.07), ratio 234.6
  strict_antenna: Ant.b_Metal4 ... ratio 243.3 (and the same up to TopMetal2)
  strict_antenna: FAIL 10 markers under Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2, worst cumulative ratio 243.3

The two polygons are the gate of a register inside bank ``u_ref/u_bank0``
(the macro's row register, cell ``RSC_IHPSG13_DFNQMX2IX1``), at slice
coordinates (218.2, 73.1 to 75.7) um. The bank alone passes the same deck.
Nets traced on the slice GDS with KLayout's netlist extraction, one layer
at a time, put the gate on the net of pin ``A_ADDR[5]`` (``u_ref/net13437``),
whose route comes down 52 um of Metal2 to the pin from a Metal3 track 111 um
long; with the macro's own Metal2 from the pin to the register, the gate
sees 24.71 um2 of Metal2 and 22.24 um2 of Metal3 on 0.2 um2 of gate before
the net reaches its driver, 380 um away, on Metal5. The kit's deck counts
the driver's diffusion from Metal5 on and passes. OpenROAD's checker,
which has the gate area that the macro's LEF gives the pin and none of the
macro's own metal, read 172.73 at Metal4, under the flow's 180 (the limit
of 200 less its 10% margin). The stricter copy counts a diode
only where it joins at the layer under test, so it reads 234.6 at Metal3
and 243.3 from Metal4, over the 220 that the project lets stand.

The slice's slew and antenna ECO (``flow/mce_slice/slew_eco.tcl``) now also
puts a diode beside each macro pin named in ``SLICE_MACRO_DIODE_PINS``,
which the derivative sets to ``u_ref/u_bank0/A_ADDR[5]``
(``flow/lowpower.mk``); releases 1.0 to 1.3 leave it unset. A first attempt
named ``A_ADDR[3]``, picked from the drivers' places, and the marker stayed
at 243.3; the traced net then showed the pin. With the diode beside
``A_ADDR[5]``, joined on Metal1 and Metal2 (Metal2 24.52 um2 with the
diode's contacts on the net), the slice's GDS has no marker::

  strict_antenna: PASS, no marker in build/mce_slice_low_power/final.gds

The ECO ran from the hold ECO's database with the faults that its check
found there, as in run 7 before (13 gates within the 10% antenna margin and
one pin over its slew limit), and the new pin: 14 diodes and one driver
upsized. Its check of the result found nothing left. The slice views written from it differ from those that
the top was laid out on by at most 1.33 ps (the hold check of ``rst_n`` at
slow; 0.43 ps at fast, 0.75 ps at typ), in 5 to 6 values a corner, and the
LEF is the same, so the top was not laid out again: its GDS was merged again
with the new slice, and its sign-off reads the views in context written from
the new slice. The slice was signed off again with ``--record``::

  SIGNOFF PASS mce_slice_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.461 ns, hold +0.053 ns, 46.194 mW, a static drop of 0.117%
and 515,409 um2 of cells (5 um2 more than before the ECO; setup moved by
5 fs, hold and the drop not at all).

Top run 7
---------

``make top-lowpower`` on slice run 7's views, from synthesis. The place
stage holds the cells on the paths from ``axi_aresetn`` to ``s_axi_bvalid``
and ``s_axi_rvalid`` two rows above their port buffers through global
placement (``TOP_PIN_GATES``, set for the derivative only in
``flow/lowpower.mk``). It took three attempts.

* The first held every cell behind each output, which took in the inverter
  of ``test_mode`` that synthesis shares with the core reset bypass. The
  flow, which leaves ``test_mode`` free, then timed ``test_mode`` to
  ``s_axi_rvalid`` through the south-west corner: -2.51 ns at placement and
  -3.15 ns at global routing::

    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: s_axi_rvalid (output port clocked by axi_clk_out)
      16.237 ^ _0816_/Y (sg13g2_inv_8)  ...  -3.150 slack (VIOLATED)

  The run was stopped at global routing. The stage now holds only cells
  that the source pin reaches, and the flow's constraints, where
  ``TOP_PIN_GATES`` is set, do not time ``test_mode`` to the two outputs,
  since it is a constant in every sign-off mode.
* The second held the AND-OR gates and the pin's inverter (+0.39 ns at
  placement), but that inverter also drives the AXI reset bypass in the
  spine. Repair put a buf_1 behind it, and the shift-mode reset path from
  the pin to ``u_regfile.s_axi_rdata[18]`` missed its bound by 0.026 ns in
  the timing ECO's check. The ECO's repair then stopped with RSZ-0074 on a
  net that it had not touched (``net3442``, a tree from the routed
  database's guides that reached one of its two loads), and the run ended
  there.
* The third copies a held cell that also drives other logic, so that the
  copy serves only the gates and the bypass keeps the path it had in run 6
  (``place: _0948_ drives 1 loads besides the gates, pin_gate_copy_0 serves
  2``). The timing ECO's check then passed in every mode (func and mbist
  +0.233, shift +0.857 ns) and no repair ran.

The gates stand within 30 um of the three pins::

  _0971_ sg13g2_a21oi_2 at (19.20, 11.34) um     s_axi_bvalid pin at (20.35, 0.00) um
  _0973_ sg13g2_a21oi_2 at (26.88, 17.01) um     s_axi_rvalid pin at (46.27, 0.00) um
  pin_gate_copy_0 sg13g2_inv_8 at (20.40, 13.23) um   axi_aresetn pin at (2.35, 0.00) um

With sign-off's slow parasitics and ``constraints/mce_top/func.sdc``, read
on the final database (``make pin-gates-lowpower``), the pin-to-pin paths
take 0.478 ns to BVALID and 0.471 ns to RVALID against 0.88 ns (slack
+0.402 and +0.409 ns)::

  0.145 ^ input902/X (sg13g2_buf_16)
  0.187 v pin_gate_copy_0/Y (sg13g2_inv_8)
  0.315 ^ _0971_/Y (sg13g2_a21oi_2)
  0.478 ^ s_axi_bvalid (out)

The first sign-off on the slice views in context, built from the
transition budget of top run 6, failed only ``electrical``: 41 slice input
pins at slow (42 at typ and fast) had slower edges than that budget, the
worst ``u_slice0/vin_data[29]`` at 0.677 ns against 0.517 ns. The budget was
written again from a timing-only sign-off of run 7 (``--only
parasitics,slack,electrical``), whose largest edges moved by -0.126 to
+0.160 ns at slow (``vin_data[22]`` and ``vin_data[29]``), as run to run
differences of the top's repair, and the views in context were rebuilt.
That sign-off had not ended when the first build was lost.

In the second build, the top's sign-off with ``--record`` on slice run 7
before its ECO passed::

  SIGNOFF PASS mce_top_low_power: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.270 ns, hold +0.103 ns and the block at 198.285 mW. The
transition budget written from it equals the one written from the
timing-only run, value for value; the committed budget now names this run.
After the slice's ECO the top's GDS was merged again with the new slice,
the views in context were written again from it, and the top was signed
off again with ``--record``::

  SIGNOFF PASS mce_top_low_power: 30 passed; not applicable: frozen, rebuilt, faults, record

with the same figures as before the ECO: setup +0.270 ns, hold +0.103 ns, the
block at 198.285 mW, a static drop of 0.2135% and 163,127 um2 of the top's
own cells.

``make check-transitions-lowpower`` passed on it (198 pins and corners
within the budget on all four slices in func, shift and mbist), and the
budget written from it equals the committed one.

Results
-------

Sign-off figures with ``--record`` (``runs/signoff.csv``), before the
mends (slice run 6 and top run 6, ``runs/lowpower_7_clock_leaves.rst``) and
after them (slice run 7 with its ECO diode, top run 7):

.. list-table::
   :header-rows: 1

   * - figure
     - slice run 6
     - slice run 7
     - top run 6
     - top run 7
   * - verdict
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 30 checks
   * - setup at slow (ns)
     - +0.457
     - +0.461
     - +0.391
     - +0.270 (``scan_in[0]`` to ``u_slice0/scan_in[0]``, func)
   * - hold at fast (ns)
     - +0.070
     - +0.053
     - +0.075
     - +0.103
   * - workload power (mW)
     - 46.498
     - 46.194
     - 199.470 (block)
     - 198.285 (block)
   * - static drop
     - 0.085%
     - 0.117%
     - 0.214%
     - 0.2135%
   * - cell area (um2)
     - 513,606
     - 515,409
     - 162,784
     - 163,127
   * - synthesized cells
     - 33,747
     - 33,802
     - 1,744
     - 1,723
   * - utilization
     - 46.0%
     - 46.1%
     - -
     - -

The top's worst setup fell by 0.121 ns between run 6 and run 7, on the
scan input path into slice 0, which the mends do not touch; the top was
placed and repaired anew from a new synthesis, and the cause of the change
was not traced further. Its worst hold at fast, ``u_mbist.bist_addr[5]`` to
``u_mbist.bist_read``, rose by 0.028 ns. At typ and fast the AXI reset pin's path to
``s_axi_bvalid`` is the top's worst output setup path (0.576 and 0.678
ns); at slow, ``scan_out[4]`` is (0.366 ns).

Own checks and gate-level runs on slice run 7 and top run 7
-------------------------------------------------------------

Sign-off's gatesim check ran all twelve bench runs, ``reset_core``,
``reset_axi`` and ``reset_both`` among them, on the synthesized and the final
netlists of both levels without delays, each from four initial states, and
all passed.

``make checks-lowpower`` (4 threads):

* flat timing: pass; func and mbist setup +0.284 ns at slow, hold +0.069 ns
  at fast, shift setup +0.857 ns at slow;
* IR split: pass; slice 0.117%, top 0.213%, sum 0.331% against 3.00%;
* scan shift of all 18 chains: pass;
* four-state reset, RTL and netlist: pass, no unknown in 80 samples;
* slice utilization and chains: pass, 46.1% (window 42% to 47%), chains of
  692, 691, 692 and 691 flops;
* the top's channel (no logic beside the slices) and TopMetal2 spacing:
  pass;
* pin-to-pin paths of the AXI reset gates (``make pin-gates-lowpower``):
  pass, 0.478 and 0.471 ns against 0.88 ns;
* both levels' floorplans against release 1.0: pass, after release 1.0's
  slice and top were built on this machine for it (``make slice-views`` and
  ``make build/mce_top/final.odb``); the slice's 126 pins and LEF pins match
  but for the three added ``bist_fail`` pins, and the top's 468 pins and
  four slice placements match. A first ``make checks-lowpower`` failed this
  check on the missing release 1.0 files, as it should.

``make strict-antenna-lowpower`` on the merged top after the slice's ECO:
no marker (before it: ten markers, 243.3, above).

``make -k views-lowpower`` (4 threads): the transition check passed, and
``handoff_signoff_run`` found both sign-off folders current. The top's
views were not written: ``flow/mce_top/view_pair.tcl`` computes early
tables only for clocked output arcs, and the AXI reset gates give the top a
combinational arc from ``axi_aresetn`` to ``s_axi_bvalid`` and
``s_axi_rvalid``::

  Error: views.tcl, 245 pair_replace_tables: s_axi_bvalid has a combinational arc, which has no early side here

so the parent check and the hand-off folder did not run. The slice's
budgets at its four placements, which need no top view, failed at slow in
each of the three modes on 16 ports: 15 maxima of ``vout_data`` on the east
slices over 2.2 ns (10 on ``u_slice2``, up to 2.807 ns, and 5 on
``u_slice3``) and one minimum, ``u_slice0/vout_data[46]`` at -0.060 ns
under its -0.050 ns. On top run 6 the same check failed on 120 maxima, up to
2.811 ns, with every minimum held.

Gate-level runs with back-annotated delays on the two sign-off netlists
after the slice's ECO (``scripts/atspeed_sim.py``, two jobs a run, the
full ``mbist`` run left out with ``--runs``):

.. list-table::
   :header-rows: 1

   * - run
     - slow_1p08V_125C
     - fast_1p32V_m40C
   * - ``mbist_fault``, bank fault 15
     - PASS, 499 s
     - PASS, 505 s
   * - ``mbist_fault``, mask ff7fff
     - PASS, 496 s
     - PASS, 503 s
   * - shift of 18 chains, 1,512 cycles at 50 ns
     - PASS, 1,917 s
     - PASS, 1,870 s

No cell or macro timing check failed after the resets were released; at
slow, 135 failed before that, which the runs do not count. In both shift
runs the timed bank model reports at each of the 24 banks that its pin checks
never armed, since no four cycles in a row had every enable low; this was
seen here and not traced. The same runs on the netlists before the ECO
passed as well.

Not run
-------

* The full gate-level ``mbist`` run with delays, which stopped at its
  5,400 s limit on run 6 without the bench's verdict; the reset cases
  were not run with delays either.
* The hand-off views of release 1.4, the parent check and the hand-off
  folder (the top's view stops at the new combinational arc, above).
* The top was not laid out again on the slice views written after the
  ECO, which differ by at most 1.33 ps from those it was laid out on; its
  sign-off reads the views in context of the slice after the ECO.
* No run of record.
