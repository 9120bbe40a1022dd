120 MHz grade: slice boundary paths, view against flat
======================================================

The top's sign-off times each slice through its abstract view, the Liberty
files ``mce_slice_{slow,fast,typ}.lib`` that ``write_timing_model`` writes
from the slice's sign-off. The flat check times the same paths through the
slice's netlist and SPEF. Where the two disagree, the view is off for that
pin. This record gives both figures for a scan input, the reset, a stream
input and a stream output of a slice in the grade's run of record (commit
672f32e), and for ``scan_in[0]``, the flat worst of the grade. They are the
reference for a later correction of the views.

What was run
------------

Both timers ran on the run of record's sign-off folders ``mce_top_120mhz``
and ``mce_slice_120mhz`` with ``MCE_CORE_PERIOD=8.333``, and their output
is in ``build/h_trace12``:

* ``top_signoff/CORNER``: a copy of the top's sign-off ``sta.tcl`` of func
  at slow and fast, with the closing checks replaced by the path reports of
  ``run/paths.tcl``. Its ``effective.sdc`` equals the sign-off's, and
  its worst slack equals the sign-off's ``sta.tsv`` (+0.1740 and +0.3178 ns
  at slow, +2.4126 and +0.0908 ns at fast).
* ``flat/func_slow``, ``flat/func_fast``: the flat check's Tcl as of commit
  672f32e with the same path reports. Its summary equals the run of
  record's flat check (+0.010 and +0.297 ns at slow, +2.372 and +0.084 ns
  at fast).

Each path is fixed by its start, the slice pin and, for the output, the top
endpoint (``run/fixed.txt``), and both timers report the worst path
through them, as ``fixed_NAME.max.rpt`` and ``fixed_NAME.min.rpt``. The
top's worst paths through any ``vin_*`` or ``vout_*`` pin were timed flat
the same way (``same_vin``, ``same_vout``). ``run/all.sh`` repeats
everything.

Setup at slow
-------------

Func, slow_1p08V_125C, in ns. The difference is flat less top, so a
negative figure means the view is optimistic.

.. list-table::
   :header-rows: 1

   * - path
     - top sign-off
     - flat
     - difference
   * - ``scan_in[1]`` -> ``u_slice0/scan_in[1]``
     - +0.2401
     - +0.1994
     - -0.0407
   * - ``scan_in[0]`` -> ``u_slice0/scan_in[0]``
     - +0.1740
     - +0.0101
     - -0.1639
   * - ``slice_reset_n_q`` -> ``u_slice3/rst_n``
     - +1.4744
     - +1.0315
     - -0.4429
   * - ``u_distributor.gen_lane[0].drop_last_q`` -> ``u_slice0/vin_last``
     - +5.3042
     - +4.9625
     - -0.3417
   * - ``u_slice2/vout_data[17]`` -> ``u_collector.gen_lane[2].pickup_data_q[17]``
     - +4.7832
     - +4.5482
     - -0.2350

In the flat design the paths end at ``u_kernel_buffer.g_entry[29].word_q[11]``
(scan_in[1]), ``in_data_q[2]`` (scan_in[0]),
``u_kernel_buffer.open_count_q[1]`` (rst_n, a recovery check) and
``in_last_q`` (vin_last), and the output path starts at
``u_accumulator.out_data[17]``. Each row is the worst path of its kind in
the top's sign-off, and scan_in[0] is the flat worst of the grade. The
reset path differs by the same amount in every slice (flat against top:
+1.6525 against +2.0980 in ``u_slice0``, +1.6387 against +2.0890 in
``u_slice1``, +1.0431 against +1.4824 in ``u_slice2``).

Outside the slice the two timers agree within 3 ps on every path, so the
differences lie in the view's arcs. On ``vout_data[17]`` the view gives the
clock to output about 0.235 ns less than the netlist, where the slice's
``place10908`` (sg13g2_buf_1) drives 0.179 pF in 0.912 ns. Two arcs, taken
from the reports with the pin arrival of the top's sign-off:

.. list-table::
   :header-rows: 1

   * - arc
     - view
     - flat, data and check less clock inside the slice
   * - ``rst_n`` setup (flat: recovery at ``RESET_B``)
     - 1.2561
     - 3.2079 + 0.4264 - 1.9353 = 1.6990
   * - ``scan_in[0]`` setup
     - -0.2546
     - 1.2798 + 0.5277 - 1.8982 = -0.0907

The view's ``rst_n`` arc is a single value, 1.2561 ns. Timed alone as
its sign-off times it (``scripts/path_classes.py`` on the slice's sign-off
folder, in ``build/h_trace12/classes/grade_slice``), the slice gives the
same arc as 1.69 ns (3.1638 ns of reset tree, 0.4264 ns recovery, 1.9013 ns
of clock), close to the flat figure, so the 0.44 ns lies in the view and
not in the top's context.

Hold at fast
------------

Func, fast_1p32V_m40C, the same paths, in ns:

.. list-table::
   :header-rows: 1

   * - path
     - top sign-off
     - flat
     - difference
   * - ``scan_in[1]`` -> ``u_slice0/scan_in[1]``
     - +0.9894
     - +0.9145
     - -0.0749
   * - ``scan_in[0]`` -> ``u_slice0/scan_in[0]``
     - +1.0786
     - +0.9670
     - -0.1116
   * - ``slice_reset_n_q`` -> ``u_slice3/rst_n`` (flat: removal)
     - +1.3247
     - +1.2247
     - -0.1000
   * - ``u_distributor.gen_lane[0].drop_last_q`` -> ``u_slice0/vin_last``
     - +0.8298
     - +0.7722
     - -0.0576
   * - ``u_slice2/vout_data[17]`` -> ``u_collector.gen_lane[2].pickup_data_q[17]``
     - +0.8231
     - +0.8218
     - -0.0013

The worst hold through any ``vin_*`` pin at fast is
``u_distributor.gen_lane[2].drop_address_q[5]`` -> ``u_slice2/vin_addr[5]``,
+0.4236 ns in the top's sign-off and +0.3521 ns flat. Through any
``vout_*`` pin it is ``u_slice2/vout_data[40]``, +0.3286 ns in the top and
+0.3505 ns flat. This is the only path here on which the view is
pessimistic.

What was not done
-----------------

* Only func was timed, at slow for setup and at fast for hold. Mbist has
  the same constraints on these paths, and shift was not looked at.
* The arcs were split for ``rst_n`` and ``scan_in[0]`` only. Why
  ``write_timing_model`` gives these values was not traced.

After the correction
--------------------

The slice's views now carry the 5% derates in their setup and hold arcs and
sign-off's capacitance scale (slow x1.12, fast x0.88), as described in
*Hand-off views*, section *Timing models*. Top run 4 was implemented on
them, and its timing-only sign-off ``build/signoff/mce_top_120mhz_timing`` has the same
database and func slack as the full sign-off ``build/signoff/mce_top_120mhz``
(PASS, +0.3953 ns setup at slow and +0.0833 ns hold at fast). The slice is
the one of ``build/signoff/mce_slice_120mhz`` (PASS). Both the slice and the
top were laid out anew, so the flat paths inside the slice end at other
registers than before.

What was run
~~~~~~~~~~~~

Every run below is in ``build/h_trace12_after`` and is repeated by
``run/all.sh`` with ``MCE_CORE_PERIOD=8.333`` and two threads. The views'
checksums are taken at the start and checked at the end
(``run/views.md5``).

* ``top_signoff/slow_1p08V_125C`` and ``top_signoff/fast_1p32V_m40C``: the
  top's func sign-off ``sta.tcl`` of each corner, with the closing checks
  replaced by ``run/paths.tcl``. Its ``effective.sdc`` equals the
  sign-off's, and its worst slack equals the sign-off's ``sta.tsv``
  (+0.3953 ns setup at slow, +0.0833 ns hold at fast).
* ``flat/func_slow`` and ``flat/func_fast``: the flat check's Tcl as it
  stands, less the port table that runs after its summary, on the same
  databases, with the same ``run/paths.tcl``. Its summary equals the flat
  check in ``build/g120_r4_checks/flat`` (+0.442 ns setup at slow, +0.083 ns
  hold at fast).
* ``arc`` and ``arc_vin``: the slice alone, read and constrained as the
  views are written, which gives the views' arc of ``scan_in[0]`` and of
  ``vin_data[26]`` to 1e-5 ns, then timed again with the slews that the top
  gives at the slice's pins.
* ``compare.txt`` and ``compare_pins.tsv``: ``run/compare.py`` on the
  results above. It stops on a missing file, an unread line or a pin
  reported by one timer only.

The paths of ``run/fixed.txt`` are those of the run of record, fixed by
start, slice pin and, for the output, the top endpoint. The top's names did
not change. The file also holds the paths through ``u_slice0/vin_data[26]``
and ``u_slice2/vout_data[7]`` that are discussed below. Setup is timed at
slow and hold at fast, func only.

Fixed paths
~~~~~~~~~~~

Setup at slow, in ns. The difference is flat less top, so a negative figure
means the view is optimistic. The last column is the difference in the run
of record.

.. list-table::
   :header-rows: 1

   * - path
     - top sign-off
     - flat
     - difference
     - before
   * - ``scan_in[1]`` -> ``u_slice0/scan_in[1]``
     - +0.3972
     - +0.4517
     - +0.0545
     - -0.0407
   * - ``scan_in[0]`` -> ``u_slice0/scan_in[0]``
     - +0.3953
     - +0.4434
     - +0.0481
     - -0.1639
   * - ``slice_reset_n_q`` -> ``u_slice3/rst_n``
     - +1.4269
     - +1.4400
     - +0.0131
     - -0.4429
   * - ``u_distributor.gen_lane[0].drop_last_q`` -> ``u_slice0/vin_last``
     - +5.8196
     - +5.6778
     - -0.1418
     - -0.3417
   * - ``u_slice2/vout_data[17]`` -> ``u_collector.gen_lane[2].pickup_data_q[17]``
     - +5.3267
     - +5.2251
     - -0.1016
     - -0.2350

Hold at fast, in ns:

.. list-table::
   :header-rows: 1

   * - path
     - top sign-off
     - flat
     - difference
     - before
   * - ``scan_in[1]`` -> ``u_slice0/scan_in[1]``
     - +0.9116
     - +0.8729
     - -0.0387
     - -0.0749
   * - ``scan_in[0]`` -> ``u_slice0/scan_in[0]``
     - +0.7976
     - +0.7601
     - -0.0375
     - -0.1116
   * - ``slice_reset_n_q`` -> ``u_slice3/rst_n`` (flat: removal)
     - +1.1354
     - +1.1127
     - -0.0227
     - -0.1000
   * - ``u_distributor.gen_lane[0].drop_last_q`` -> ``u_slice0/vin_last``
     - +0.4745
     - +0.4914
     - +0.0169
     - -0.0576
   * - ``u_slice2/vout_data[17]`` -> ``u_collector.gen_lane[2].pickup_data_q[17]``
     - +0.6106
     - +0.6554
     - +0.0448
     - -0.0013

In the flat design the paths now end at ``in_data_q[7]`` (scan_in[0]),
``u_kernel_buffer.g_entry[27].word_q[11]`` (scan_in[1]),
``u_acc_i/read_q`` (rst_n, recovery, and ``u_ref/read_q`` for removal) and
``in_last_q`` (vin_last), and the output path starts at
``u_accumulator.out_data[17]``. ``scan_in[0]`` is still the top's worst
setup path. On these paths the reset and scan setup figures are now
pessimistic by at most 0.055 ns, where the run of record was up to 0.44 ns
optimistic. The stream paths are still optimistic at setup, by 0.14 and
0.10 ns. At hold the scan and reset paths remain optimistic by up to
0.039 ns, and the stream paths are now slightly pessimistic.

Every slice pin
~~~~~~~~~~~~~~~

Each of the 123 signal pins of each slice was timed in both timers as the
worst path through that pin (``find_timing_paths -through``, one path a
group and endpoint), setup at slow and hold at fast. The figures below are
sign-off slack less flat slack, so a positive figure means the view is
kinder than flat and a negative one that it is pessimistic. Each cell gives
the highest and the lowest figure over the four slices and the pins of the
class. In every case the two timers start (inputs) or end (outputs) the
worst path at the same top point.

.. list-table::
   :header-rows: 1

   * - class
     - pins
     - setup, highest
     - setup, lowest
     - hold, highest
     - hold, lowest
   * - ``scan_in``
     - 16
     - -0.0254
     - -0.0661 (``u_slice2/scan_in[0]``)
     - +0.0434 (``u_slice2/scan_in[0]``)
     - +0.0269
   * - ``rst_n``
     - 4
     - -0.0004
     - -0.0160 (``u_slice2``)
     - +0.0255 (``u_slice2``)
     - +0.0156
   * - ``vin_data``
     - 128
     - +0.1954 (``u_slice0/vin_data[26]``)
     - +0.0231
     - +0.0147 (``u_slice3/vin_data[5]``)
     - -0.0334 (``u_slice0/vin_data[26]``)
   * - ``vin_addr``
     - 36
     - +0.1476 (``u_slice0/vin_addr[2]``)
     - -0.0058
     - +0.0228 (``u_slice2/vin_addr[0]``)
     - -0.0192
   * - ``vin_valid``
     - 4
     - +0.1124 (``u_slice1``)
     - +0.0160
     - +0.0175 (``u_slice3``)
     - -0.0095
   * - ``vin_first``
     - 4
     - +0.1145 (``u_slice1``)
     - +0.0788
     - +0.0026
     - -0.0098
   * - ``vin_last``
     - 4
     - +0.1418 (``u_slice0``)
     - +0.0479
     - +0.0119
     - -0.0169
   * - ``vin_flush``
     - 4
     - +0.1512 (``u_slice0``)
     - +0.0742
     - +0.0044
     - -0.0201
   * - ``bist_addr``
     - 36
     - -0.0153
     - -0.0522 (``u_slice2/bist_addr[4]``)
     - +0.0405 (``u_slice2/bist_addr[4]``)
     - +0.0232
   * - ``bist_data``
     - 4
     - -0.0327
     - -0.0434 (``u_slice2``)
     - +0.0385 (``u_slice2``)
     - +0.0324
   * - ``bist_en``, ``bist_read``, ``bist_write``
     - 12
     - -0.0270
     - -0.0455 (``u_slice2/bist_read``)
     - +0.0355 (``u_slice2/bist_read``)
     - +0.0271
   * - ``vout_data``
     - 192
     - +0.1035 (``u_slice2/vout_data[7]``)
     - +0.0856
     - -0.0384
     - -0.0458 (``u_slice2/vout_data[5]``)
   * - ``vout_valid``, ``vout_first``
     - 2
     - +0.0930
     - +0.0923
     - -0.0411
     - -0.0413
   * - ``idle``
     - 4
     - +0.1031 (``u_slice2``)
     - +0.0888
     - -0.0392
     - -0.0453 (``u_slice2``)
   * - ``bist_fail``
     - 12
     - +0.1037 (``u_slice2/bist_fail[2]``)
     - +0.0885
     - -0.0390
     - -0.0452 (``u_slice2/bist_fail[0]``)
   * - ``scan_out``
     - 16
     - +0.1040 (``u_slice2/scan_out[3]``)
     - +0.0882
     - -0.0391
     - -0.0452 (``u_slice2/scan_out[2]``)

At setup the view is kinder than flat by up to 0.195 ns on the stream
inputs and by 0.086 to 0.104 ns on every output, and pessimistic by up to
0.066 ns on the scan, BIST and reset inputs. At hold it is kinder by up to
0.043 ns on the scan, BIST and reset inputs and 0.023 ns on the stream
inputs, and pessimistic by 0.038 to 0.046 ns on every output and by up to
0.033 ns on the stream inputs. By slice, the largest kinder figure at setup
is +0.1954 ns in ``u_slice0``, +0.1516 ns in ``u_slice1``, +0.1294 ns in
``u_slice2`` and +0.1295 ns in ``u_slice3``, all on ``vin_data``. At hold it is +0.0387,
+0.0338, +0.0434 and +0.0392 ns, all on ``scan_in``.

Neither timer finds a path through ``scan_en`` or ``test_mode``, which func
holds at 0, or through ``vout_valid`` and ``vout_first`` of ``u_slice1`` to
``u_slice3``, which drive no load in the top.

The scan_in[0] arc
~~~~~~~~~~~~~~~~~~

The views' check arcs are timed on the slice alone with no transition at
any input, clock included, and written as single values. In the top the
slice's ``clk`` pin sees 0.1643 ns at slow and 0.1178 ns at fast, and
``scan_in[0]`` sees 0.0609 ns (rise) and 0.0227 ns (fall). The table splits
the arc of the path from ``scan_in[0]`` to ``u_slice0/in_data_q[7]`` into
the clock and data parts inside the slice, counted from the slice's pins.
The flat figures are taken from the flat report, less the pin arrivals of
the top's sign-off report.

.. list-table::
   :header-rows: 1

   * - part, in ns
     - view, no slew
     - slice alone, top's slews
     - flat
   * - setup at slow: ``clock_delay_4`` (``sg13g2_buf_8``, first clock buffer)
     - 0.0797
     - 0.1582
     - 0.1578
   * - setup at slow: clock, ``clk`` to ``in_data_q[7]/CLK``
     - 1.7930
     - 1.8758
     - 1.8753
   * - setup at slow: ``input16155`` (``sg13g2_buf_1``, input buffer)
     - 0.6364
     - 0.6707
     - 0.6706
   * - setup at slow: data, ``scan_in[0]`` to ``SCD``
     - 0.6809
     - 0.7152
     - 0.7151
   * - setup at slow: setup arc, data + setup (0.536) - clock
     - -0.5760
     - -0.6244
     - -0.6240
   * - hold at fast: ``clock_delay_4``
     - 0.0418
     - 0.0840
     - 0.0839
   * - hold at fast: clock, ``clk`` to ``in_data_q[7]/CLK``
     - 0.8931
     - 0.9377
     - 0.9378
   * - hold at fast: ``input16155``
     - 0.1579
     - 0.1650
     - 0.1649
   * - hold at fast: data, ``scan_in[0]`` to ``SCD``
     - 0.1893
     - 0.1964
     - 0.1964
   * - hold at fast: hold arc, clock + hold (-0.1342) - data
     - 0.5696
     - 0.6071
     - 0.6072

With no slew at ``clk`` the first slice clock buffer is 0.079 ns faster at
slow (0.042 ns at fast), so the view captures early.
With no slew at ``scan_in[0]`` the input buffer is 0.034 ns faster (0.007
ns at fast), so the data arrives early. At setup the clock part is larger,
and the view is 0.048 ns pessimistic. At hold both parts make the view
kinder, by 0.0375 ns. Given the top's slews, the slice alone reproduces the
flat arcs within 0.0004 ns, and outside the slice the two timers agree
within 0.0002 ns on this path, so the slews at the two pins account for the
whole difference.

The same holds for the largest stream input figure. ``vin_data[26]`` of
``u_slice0`` is driven straight from a ``sg13g2_sdfrbpq_1`` register of
``u_distributor`` and sees 0.696 ns at the pin. Its first stage inside the
slice, ``hold16353`` (``sg13g2_dlygate4sd3_1``), takes 0.569 ns with no
slew and 0.848 ns with it, so its setup arc moves from -0.7765 ns in the
view to -0.5810 ns, against -0.5811 ns flat (``arc_vin``). The outputs' clock-to-output arcs start from
the same unslewed ``clk``, which matches the nearly uniform 0.086 to
0.104 ns by which the view is kinder at setup and 0.038 to 0.046 ns by which
it is pessimistic at hold. In the flat design ``clock_delay_4`` of
``u_slice2`` takes 0.1838 ns at slow behind a 0.1904 ns pin slew, against
0.0797 ns with none. The outputs were not split further.

To close the remaining error, the views' arcs must be timed with the slews
that the top gives at the slice's pins (``set_input_transition`` on ``clk``
and on each input class), or the check arcs must be written as tables over
the pin slew. A stream input driven from a weak register, such as
``vin_data[26]``, sees far more slew than the clock pin, so one value for
every input would not do.

What was not done
~~~~~~~~~~~~~~~~~

* Only func was timed, setup at slow and hold at fast. Typ, shift and mbist
  were not looked at.
* The clock-to-output arcs were not split into their parts, and no view was
  rewritten with pin slews.
* The sweep takes the worst path through each pin only. A pin whose worst
  path agrees can still carry a path on which the view is further off.
