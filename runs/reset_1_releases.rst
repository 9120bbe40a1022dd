Releases 1.0.1, 1.1.1 and 1.2.1: the reset mends by ECO
=======================================================

Releases 1.0 to 1.3 kept the two reset faults that release 1.4 mends. A core
reset during an MBIST run cleared each collar's enable in the same clock
edge as its read and write enables, so BIST_EN fell at all 12 macros directly
after a BIST operation, against the macro datasheet (section Operation
Tables). An AXI reset left BVALID and RVALID high until the synchronized
reset reached the register file, at up to two ``axi_clk_out`` edges with
``axi_aresetn`` low, against AMBA AXI4, section A3.1.2. Both are mended here
on the routed databases of releases 1.0, 1.1 and 1.2 by one ECO, with the
mend of release 1.4 as its RTL.

RTL and tests
-------------

``eco/reset/rtl.patch`` applies with no fuzz to release 1.0's sources and
to release 1.1's copy: two flops without reset behind each collar's enable,
ORed into BIST_EN, and an AND of each valid with ``axi_aresetn | test_mode``
in the register file. ``eco/reset/bench.patch`` ports the derivative's
reset cases to the two-port bench with the offsets of the 5,120-operation
March C- (``doc/testbench.rst``, Resets of releases 1.0.1 to 1.3.1).
``make reset-cases-on-base`` gave::

  release_1_0 reset_core: no verdict, BIST_EN rule at the stop: 1; error limit raised: rule at 12 macros for 8 of 8 resets from a+13 to a+5133 ok
  release_1_0 reset_axi: BENCH FAIL: 6 errors in test reset_axi, BVALID and RVALID high with the pin low at 2 edges (not rising) and 2 (rising) ok
  release_1_1 reset_core: (as release_1_0) ok
  release_1_1 reset_axi: (as release_1_0) ok
  release_1_0_mended reset_core: BENCH PASS, 11 core resets in MBIST runs ok
  release_1_0_mended reset_axi: BENCH PASS, 2 AXI resets with responses held ok
  release_1_0_mended reset_both: BENCH PASS, random traffic for 1425 cycles ok
  release_1_1_mended: (the same three) ok

With the unmended and mended benches swapped, eight of the ten lines read
WRONG and the target failed. The same runs at 8.333 ns on the release 1.1
line gave the same outcomes, by hand.

Slice ECO
---------

``eco/reset/slice_eco.tcl`` adds in each collar two scan flops behind
``collar_en_q``, a tie cell and an sg13g2_or3_1 in front of the OR that
drives BIST_EN, and legalizes them with every other cell locked. The flops
join the chain behind ``collar_en_q``, whose output is both their D and
their scan input.

The first trial on release 1.0 routed clean, but its sign-off failed its
electrical check in every mode and corner::

  fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_leaf_118_clk_regs/X 10 (at most 8), clkbuf_leaf_148_clk_regs/X 10 (at most 8)

The flops had taken ``collar_en_q``'s own clock leaf and scan enable buffer,
which drove eight loads already. They now take the nearest leaf and scan
enable buffer of the same trees with six loads or fewer. The same trial's
equivalence check had stopped on a cell and a net of one name
(``u_acc_i/collar_en_any``), so the new cells' names no longer equal their
nets'.

Top ECO
-------

``eco/reset/top_eco.tcl`` gates each valid in front of its output buffer
in the south-west corner: an sg13g2_nor2_2 of the reset pin and
``test_mode``, and an sg13g2_nor2b_2 that passes the valid where that NOR
is low. The path from pin to pin must stay within one core period less the
7.8 ns output budget, 0.88 ns at 115.2 MHz and 0.533 ns in the 120 MHz
grade. ``test_mode`` comes 2 mm from the slices' pin on the spine, through a
chain of buffers at most 350 um apart. Each trial below was on all three
tops unless it names one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - trial
     - outcome
   * - chain on a straight line along the south edge
     - buffers legalized into the spine, 900 um away, because the rows
       south of the slices end 58 um from the west edge; the chain now runs
       west along the spine and down the rows beside the west edge
   * - sg13g2_buf_2 chain, an OR beside the pin's buffer, an AND per valid
     - antenna ratio 383 against 200 at the OR's input after 344 um of
       Metal2 (release 1.0); on release 1.1 still so with a diode beside
       the input; on the grade 281 at the last buffer after about 300 um.
       The chain's buffers are sg13g2_buf_8, whose input gate area is 3.4
       times larger
   * - the same with sg13g2_buf_8
     - grade: 0.726 ns from pin to pin (-0.193 ns) through the pin's input
       buffer, which also drives the reset synchronizers 900 um away
   * - an a21o per valid on the pin's net, test_mode on its own AND
     - grade: the valids' long nets over the antenna ratio at the new
       gates, and in shift -12.088 ns from pin to pin, because test_mode's
       constant no longer blocks the path; each valid's net now ends at an
       sg13g2_buf_8
   * - an sg13g2_or2_2 on the pin's net, an sg13g2_and2_2 per valid
     - grade: 0.571 ns (-0.038 ns); release 1.0: sign-off's electrical
       check fails ``port_buffers`` at axi_aresetn, logic on a port net
   * - one NOR for both valids behind an sg13g2_buf_8 on the pin
     - grade: 0.534 ns (-0.001 ns), 0.116 ns in the buffer and 0.162 ns in
       the NOR, which drove both gates
   * - a NOR per valid beside its gate, behind an sg13g2_buf_4 on the pin
     - grade: 0.510 ns (+0.023 ns), 0.153 ns in the buffer, 0.068 ns in the
       NOR and 0.089 ns in the gate; releases 1.0.1 and 1.1.1: 0.523 ns of
       0.88 ns. Signed off at every level

The grade's top is signed off on the slice views in context, whose input
limits are the transition budget's largest edges. The chain's tap loads the
slices' ``test_mode`` net, and its run down the west edge lies beside
``u_slice0``'s inputs, so 41 slice pins read over the budget of release
1.2, ``test_mode`` at 0.1215 ns against 0.08245 ns and the rest by 13 ps at
most. Release 1.2.1 has its own budget, written from its top's sign-off
timing (``constraints/mce_slice/transitions_120mhz_reset.csv``), and its
slice views in context come from it.

Results
-------

Every level was signed off with ``--record``, without the release bars::

  SIGNOFF PASS mce_slice_reset: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS mce_top_reset: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS mce_slice_eco1_reset: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS mce_top_eco1_reset: 31 passed; not applicable: rebuilt, faults, record
  SIGNOFF PASS mce_slice_120mhz_reset: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS mce_top_120mhz_reset: 31 passed; not applicable: rebuilt, faults, record

.. list-table:: sign-off figures against the base releases
   :header-rows: 1

   * - level
     - setup, ns
     - hold, ns
     - power, mW
     - cells added, nets routed again
   * - mce_slice_reset (release 1.0 base: +0.361, +0.028)
     - +0.357
     - +0.036
     - 55.67
     - 12, 24
   * - mce_top_reset (release 1.1's top: +0.221, +0.033)
     - +0.218
     - +0.037
     - 235.56
     - 13, 30
   * - mce_slice_eco1_reset
     - +0.357
     - +0.036
     - 55.67
     - 12, 24
   * - mce_top_eco1_reset
     - +0.218
     - +0.032
     - 235.56
     - 13, 31
   * - mce_slice_120mhz_reset (release 1.2: +0.442, +0.065)
     - +0.442
     - +0.065
     - 58.79
     - 12, 28
   * - mce_top_120mhz_reset (release 1.2: +0.395, +0.057)
     - +0.023
     - +0.058
     - 249.00
     - 14, 28

The frozen check keeps ports, pins, pin order, outline, placement and the
clock tree of each base, with the six new flops of the slice excepted. The
grade's top now has its worst setup on the reset path, 0.023 ns; every
other path keeps the margins of release 1.2.

The project's own checks (``make reset-checks``) pass on all three:

.. list-table::
   :header-rows: 1

   * - check
     - 1.0.1
     - 1.1.1
     - 1.2.1
   * - flat timing, setup (func, slow)
     - +0.108
     - +0.108
     - +0.023
   * - flat timing, hold (fast)
     - +0.037
     - +0.032
     - +0.058
   * - scan shift
     - 18 chains, 10,978 flops, longest 636
     - the same
     - the same
   * - IR split, four-state, floorplan, TopMetal2, channel
     - pass
     - pass
     - pass
   * - strict antenna deck, merged GDS
     - no marker
     - no marker
     - no marker

The hand-off views of each (``make views-reset``, ``views-eco1_reset`` and
``views-120mhz_reset``) were built, release 1.2.1's as a max and min pair on
the slice views in context, and their checks pass::

  handoff_slice_placements: PASS, every slice pin within its budget in func,shift,mbist at slow,typ,fast
  handoff_parent_timing: PASS, no port kinder in the parent than 0.005 ns or its class allowance against sign-off and flat timing
  handoff_folder_check: build/views_reset: no file reads outside the folder (29 SDC and Tcl, 5 Verilog, 6 Liberty, 60 data)

The first flat run of 1.2.1 failed, as it must, on sign-off constraints
written at 8.333 ns against the 8.68 ns that its sub-make had taken from
the Makefile; the period now goes on the sub-make's command line.

At speed, on the sign-off netlists with back-annotated delays (``make
atspeed-reset``, ``make atspeed-120mhz_reset``)::

  mbist slow_1p08V_125C mbist_fault_7: PASS in 564 s, 210 check violations before the resets were released
  mbist fast_1p32V_m40C mbist_fault_f7f: PASS in 564 s, 0 check violations before the resets were released
  shift slow_1p08V_125C shift: PASS in 1294 s, 18 chains, 1400 shift cycles at 50 ns

Both fault runs and the shift pass at slow and fast on releases 1.0.1 and
1.2.1, the grade's at 8.333 ns.

Not run: a run of record of these releases, the full ``mbist`` run and the
reset cases with back-annotated delays, any at-speed run on release 1.1.1
(sign-off's gatesim ran every bench case on both netlists of each level
without delays), and release 1.3.1's
view paths against flat timing (``make view-paths-120mhz`` has no
counterpart for it). The slices' frozen reason and a comment of their
configurations were worded again after their runs, and no other key
changed.
