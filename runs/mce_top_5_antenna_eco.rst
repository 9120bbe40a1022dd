mce_top run 5: antenna ECO on the routed top
============================================

The strict antenna deck marked one gate of top run 4, the input of the hold
buffer hold3387 on u_distributor.input_data_q[18], at a cumulative ratio of
203.4 against 200 on Metal3. OpenROAD's checker reads 199.58 for the same
pin, so the repair on the global routes and sign-off's antenna check both
passed it.

A stage between routing and the final database
(``flow/mce_top/antenna_eco.tcl``, target ``eco.odb``) now reads the routed
database, runs ``check_antennas -verbose`` and puts an sg13g2_antennanp
beside every gate whose cumulative ratio lies within 10% of its limit. Fill
within 6 um of the gate makes room, only the diodes are legalized, the fill
is laid again, and the touched nets are routed again incrementally. The
margin of 10% covers the 2% by which the deck read above OpenROAD here. On
run 4's routed database it found that one gate::

    antenna_eco: 1 gates within 10% of the limit
    antenna_eco: antenna_eco_0 beside hold3387/A on u_distributor.input_data_q\[18\]

The diode landed against the buffer's right edge, in the same row, and the
stage took 46 s on 8 threads with 0 router violations and 0 antenna
violations afterwards.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - strict antenna deck on the merged GDS
     - 10 markers on one gate, ratio 203.4
     - PASS, no marker
   * - flow's final report, setup slow (ns)
     - +0.408
     - +0.408
   * - TopMetal2 spacing, channel
     - PASS, 39.84 um
     - PASS, 39.84 um

Sign-off and own checks
-----------------------

``signoff run signoff/mce_top.toml -j 8 --record`` on the new layout, merged
with slice run 9, gave::

    SIGNOFF PASS mce_top: 30 passed; not applicable: frozen, rebuilt, faults, record

with the same main figures as run 4 (setup +0.208 ns, hold +0.086 ns, 0.248%
of static drop, 235.46 mW). ``make check-strict-antenna``,
``check-flat-timing`` (setup +0.034 ns, hold +0.021 ns), ``check-scan-shift``,
``check-four-state``, ``check-ir-split`` and ``top-final-checks`` all passed,
and ``make views`` wrote the hand-off views of both levels from these
layouts.

``signoff run signoff/mce_top.toml -j 4 --release`` on the same layout then
gave ``SIGNOFF PASS mce_top: 31 passed``, the record check included, with
nothing open.
