120 MHz grade: antenna margin in the slice
==========================================

In the run of record of commit 672f32e the kit's strict antenna deck marked
one gate of the grade's slice in the merged top, 12 markers on the input of
``place14328`` (buf_1), net ``align_data_q[0][88]``. The deck read a
cumulative ratio of 200.2 against 200, and OpenROAD's checker, which the flow
and sign-off use, read 199.48::

    place14328 A 199.48 200.00

The slice flow repaired antennas only above the limit. The top's flow has
given every gate within 10% of the limit a diode since top run 4, where the
checker read 199.58 on a gate that the strict deck put at 203.4.

Fix
---

The grade's slice now keeps the same 10% in every stage that repairs
antennas. The setting is ``SLICE_ANTENNA_MARGIN`` (``G120_ANTENNA_MARGIN``
in ``flow/grade_120mhz.mk``), read by ``flow/antennas.tcl``. Unset, as in
releases 1.0 and 1.1, the stages run as before.

* Global route already repairs with ``-ratio_margin 30``.
* Detailed route lists the gates above 90% of their cumulative-area limit
  from ``check_antennas -verbose`` and, if there are any, runs
  ``repair_antennas -ratio_margin 10`` and routes again.
* The post-route slew and antenna stage lists the same gates as faults next to
  those over the limit, puts a diode beside each and routes their nets again.
  Its second check must list nothing.
* The final stage fails if any gate is still within 10%.

Release 1.0's slice has 6 gates in that band (``fanout13231`` at 197.09 the
highest), so the margin could not be made a default without changing it.

The first trial stopped in the fix step: the report gives a register's bus
index escaped (``u_rotator.increment_i_q\[4\]$_DFF_P_``), and the stage
looked up the name without the escapes. The stage now tries both forms.

Figures
-------

Trial slice run 4 (``build/mce_slice_120mhz``), which the run of record
reproduces:

.. list-table::
   :header-rows: 1

   * - stage
     - 672f32e
     - run 4
   * - global route, diodes inserted
     - 6
     - 10
   * - detailed route, gates over the limit
     - 8 nets
     - 3 nets
   * - detailed route, diodes inserted
     - 12
     - 6 (with the 10% margin)
   * - slew and antenna stage, gates listed
     - 0
     - 6, from 184.44 to 195.56
   * - gates within 10% after routing
     - 6, highest 199.48 (``place14328/A``)
     - 0, highest 176.35 (``u_ref/read_address_q[7]/D``)
   * - ``sg13g2_antennanp`` cells in the final DEF
     - 84
     - 88

The stage's six diodes went beside these gates::

    slew_eco: u_rotator.increment_i_q[4]$_DFF_P_/D at 190.94 of 200.00
    slew_eco: place15147/A at 191.07 of 200.00
    slew_eco: place11863/A at 195.56 of 200.00
    slew_eco: u_ref/compare_q$_DFF_PN0_/D at 187.05 of 200.00
    slew_eco: place14086/A at 184.44 of 200.00
    slew_eco: u_ref/u_macro/B_ADDR[4] at 191.66 of 200.00

The strict deck's result on the slice GDS and on the merged top is given in
the run of record (``grade_120_record.rst``).
