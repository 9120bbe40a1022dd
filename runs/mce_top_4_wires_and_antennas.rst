mce_top run 4: repeated wires, antenna repair and the 52% slice
===============================================================

Run 3 left three misses. Sign-off found four nets over the antenna ratio
(worst 924 against 200) and one diode pin at 3.04 ns of slew against
2.507 ns, and flat timing across both levels missed by 2 ps of setup and
22 ps of hold. All of them came from long wires or from port paths:

- Each antenna net was a Metal2 run of 700 to 930 um from a repeater on the
  spine down the channel or the west margin to an output port buffer, a
  buf_1. The diode placed for it was legalized a few rows away and reached
  only over Metal3, so the gate stood bare on Metal2.
- The slew was on a buf_8 that drove 1,960 um from the south scan pins to
  u_slice1/scan_in[0]. The same kind of wire gave the flat setup miss, from
  scan_in[5] into slice 1 in the functional mode, with 1.08 ns of wire delay
  and 2.08 ns of slew at the slice pin.
- The flat hold misses were on the stream inputs (in_data[28], in_data[8],
  in_data[9]) and one scan input, at the top's own input registers. Their
  budgets count from the mean clock arrival over every register, which lies
  earlier once the slices' registers are counted, so the 50 ps of hold
  margin that the top kept at sign-off was 70 ps short there.

Note that the run 3 record and the pending list had put the flat misses on
the slice reset. The reports of that flat run show the paths above, and the
slice reset paths met by 0.77 ns or more.

Fixes
-----

- Electrical repair repeats wires every 400 um at most, at placement,
  stitching, after the tree and before the diodes (``max_wire_length`` in
  ``flow/mce_top/common.tcl``). Placement added 1,760 buffers in 366 nets
  for it. scan_clk is kept from port buffering and wire repair, because the
  flow's SDC has no scan_clk and it must stay an unbuffered TopMetal1 trunk.
- Port buffers are buf_4, whose gates carry about four times the antenna
  area of a buf_1.
- ``repair_antennas`` runs on the global routes, after the diodes of the
  script and before the clock trunks are guided. It found 7 violations and
  left none.
- Hold is repaired with a margin of 100 ps.
- The slice views come from slice run 8 (2,109.6 x 850.5 um), so the die is
  4,356.96 x 2,033.64 um (8.86 mm2) instead of 4,356.96 x 2,124.36 um.

A trial of the fixes on the views of slice run 6 first stopped at the tree,
because wire repair had put a repeater behind the scan_clk port buffer, and
then at routing, because a diode cannot join a net held by dont_touch. Both
were fixed as above, and the trial then routed with 0 violations and 0
antenna violations.

Results
-------

.. image:: mce_top_4_final_small.png

Global routing ended with an overflow of 212 (run 3: 80), again at the
mouths of the channel. Detailed routing needed 1,283 s on 8 threads, most of
it on about 30 shorts on Metal5 and TopMetal1 that took some 40 passes to
clear, and ended with 0 violations and 0 antenna violations. The channels
are 39.84 um with no logic in them, and ``check_tm2_spacing.py`` passed on
the final DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - die (um)
     - 4,356.96 x 2,124.36
     - 4,356.96 x 2,033.64
   * - top cells, without fill, tap and macros
     - 4,199, 99,424 um2
     - 5,613, 120,839 um2
   * - global-route overflow
     - 80
     - 212
   * - router violations
     - 0
     - 0
   * - antenna violations, sign-off
     - 4 nets, ratio 924
     - 0
   * - worst slew over its limit, sign-off
     - 3.04 ns against 2.507
     - none
   * - setup at sign-off, func, slow (ns)
     - +0.718
     - +0.208 (scan_in[13] to u_slice3/scan_in[1])
   * - hold at sign-off, fast (ns)
     - +0.023
     - +0.086
   * - flat timing, setup / hold (ns)
     - -0.002 / -0.022
     - +0.034 / +0.021

The sign-off figures of run 4 in this table come from the whole sign-off
run below, and the flat timing from ``make check-flat-timing`` on its
extraction with slice run 9. The repeaters cost setup on the scan inputs,
which now bound the functional mode (scan_in[13] to u_slice3/scan_in[1]).

Sign-off
--------

The first whole run (``signoff run signoff/mce_top.toml -j 8``, on the GDS
merged with slice run 8) passed 29 checks, DRC included after 1,584 s, and
failed two::

    ERROR ir           0 of 2 items passed, 246 s
            error drop/VSS: power.sources: ['TopMetal2', 5.0, 2053.78] lies on no wire of VSS
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mce_top: run once with --record, and commit it

The feed points had been typed in for the die of run 3, which is 90 um
taller. They are now written from the final DEF by
``scripts/power_sources.py`` into signoff/mce_top.toml (34 straps of each
supply, 68 points a net). After slice run 9 the top's GDS was merged again
with the new slice layout, and ``signoff run signoff/mce_top.toml -j 8
--record`` gave::

    SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
   * - setup, slow, func and mbist / shift (ns)
     - +0.208 / +0.924
   * - hold, fast, every mode (ns)
     - +0.086 (u_mbist.slice_fail_q[10] to u_mbist.slice_fail_q[4])
   * - clock slew at the registers, typical
     - 43.2 ps
   * - static IR drop, VSS / VDD
     - 0.243% / 0.248%
   * - power, workload, with the four slices (mW)
     - 235.5
   * - DRC
     - 0, slices as black boxes checked at their own level

Own checks
----------

On the layouts of this run and slice run 9, ``make check-flat-timing``,
``check-scan-shift``, ``check-four-state`` and ``check-ir-split`` passed, as
did ``top-final-checks`` (channels 39.84 um, TM2.bR clean) and
``slice-final-checks`` (52.1%). Flat timing read::

    mode   corner check   wns ns     tns ns endpoints
    func   slow   setup    0.034      0.000         0
    func   fast   hold     0.021      0.000         0
    shift  slow   setup    0.735      0.000         0
    shift  fast   hold     0.021      0.000         0

The scan shift check first stopped on the slice netlist of run 9 (``expected
), found '['``), because the netlist now holds escaped names of the SRAM
wrapper's buses with a bit select after them (``\u_ref/write_data_launched
[26]``). Its parser now reads a bit or part select after any name, and the
check passed with 18 chains, the longest of 631 flops, and every one of the
10,954 scan flops on a chain.

``make check-strict-antenna`` fails on one gate, which stands in
signoff/pending::

    strict_antenna: Ant.b_Metal3 at polygon: (104.78,934.25;104.78,934.67;104.91,934.67;104.91,934.25), ratio 203.4
    strict_antenna: FAIL 10 markers under Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2, worst cumulative ratio 203.4

It is the input of the hold buffer hold3387 on u_distributor.input_data_q[18],
a net of 146 um, just short of the 150 um above which the route script puts a
diode at every load. OpenROAD's checker reads 199.58 for it, so neither the
repair on the global routes nor sign-off's antenna check sees it.
