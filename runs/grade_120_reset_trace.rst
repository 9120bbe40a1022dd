120 MHz grade: the slice reset path in the flat design
======================================================

The top releases the four slices from reset through one register,
``slice_reset_n_q``, which samples the synchronized core reset
(``u_core_reset_sync``). A test-mode bypass follows it
(``slice_reset_n = test_mode ? core_rst_n : slice_reset_n_q`` in
``mce_top.sv``), and the result drives the ``rst_n`` pin of every slice.
Inside the slice ``rst_n`` is the asynchronous reset of 125 flops
(``always_ff @(posedge clk or negedge rst_n)`` in ``mce_slice.sv`` and its
submodules), with no synchronizer of its own. Its release is therefore timed
as a recovery check from ``slice_reset_n_q`` to the flops' ``RESET_B`` pins.
The RTL under ``rtl/`` and ``build/eco1/src/rtl`` is the same for this logic.

This record follows that path through the grade's run of record (commit
672f32e) at func, slow, and says where the time goes.

The flat worst path
-------------------

The run of record (120 MHz grade: run of record, section Slack before and
after) names the reset recovery as the flat worst at func, slow, at
+0.010 ns. The flat check's own report
(``checks_120mhz/flat/func_slow_setup.rpt`` of the run) does not bear this
out. The reset recovery is the worst path of the ``asynchronous`` group at
+1.0315 ns. The +0.0101 ns path is in the ``core_clk`` group::

    Startpoint: scan_in[0] (input port clocked by core_clk)
    Endpoint: u_slice0/in_data_q[2]$_DFF_P_
    ...
                                            0.0101   slack (MET)

The reset path is traced below as it stands, at +1.0315 ns, and the
scan_in[0] path follows in its own section.

What was run
------------

The inputs were the run of record's sign-off folders ``mce_top_120mhz`` and
``mce_slice_120mhz`` (netlists, SPEF, ``effective.sdc``, ``sta.tcl``) and
the final DEF of both levels, all read in place. Everything written is in
``build/h_trace12``. Each timer ran with one thread, with
``MCE_CORE_PERIOD=8.333``.

* ``flat/func_slow``, ``flat/func_fast``: the flat check's Tcl as of commit
  672f32e (``run/flat_timing_672f32e.tcl``), given the record's folders as
  ``scripts/flat_timing.py`` gives them (``run/run_flat.py``) and
  ``FLAT_TRACE`` on the reset and scan_in[0] endpoints. It wrote the same
  summary as the run of record: setup +0.010 ns and hold +0.297 ns at
  slow, +2.372 ns and +0.084 ns at fast. ``run/paths.tcl`` then reported
  the paths from ``slice_reset_n_q`` through each slice's ``rst_n``.
* ``top_signoff/slow_1p08V_125C``, ``top_signoff/fast_1p32V_m40C``: copies
  of the top's sign-off ``sta.tcl`` of func, with the closing checks
  replaced by the same path reports. Each wrote an ``effective.sdc`` equal
  to the sign-off's byte for byte and the sign-off's worst slack (+0.1740
  and +0.3178 ns at slow).
* ``def/``: the nets and placements below, read from ``final.def`` of
  ``mce_top_120mhz`` and ``mce_slice_120mhz`` (``def_nets.py``,
  ``slice_reset_tree.py``). Lengths are the sums of the routed segments.
* ``classes/grade_slice``: ``scripts/path_classes.py`` on the slice's
  sign-off, for the slice's own view of the path.

``run/all.sh`` repeats the first two in about a minute.

Stage by stage
--------------

The path from the flat report, func, slow, in ns:

.. list-table::
   :header-rows: 1

   * - stage
     - cells and load
     - delay
     - time
   * - launch clock at ``slice_reset_n_q$_DFF_P_/CLK``
     - ``clk``, ``u_clock_mux``, five ``register_root_delay`` buf_8, 17 levels of buf_16
     - 3.1556
     - 3.1556
   * - clock to Q
     - sg13g2_sdfrbpq_1, 45.6 fF, fanout 4
     - 0.5249
     - 3.6805
   * - bypass: ``_0936_``
     - sg13g2_inv_1, 66.5 fF, 432 um
     - 0.4713
     - 4.1518
   * - bypass: ``_0937_``
     - sg13g2_o21ai_1, 58.9 fF, 248 um, output slew 0.91
     - 0.9177
     - 5.0695
   * - spine: ``max_length1485``, ``wire1482``
     - sg13g2_buf_4, sg13g2_buf_4
     - 0.7993
     - 5.8688
   * - spine: ``wire1481``, ``wire1480``, ``wire1479``
     - sg13g2_buf_8 each, the last at 245.5 fF for both east slices
     - 0.6349
     - 6.5037
   * - wire into ``u_slice3`` to ``fanout5429/A``
     - 455 um net from ``wire1479`` (both east slices)
     - 0.0553
     - 6.5590
   * - slice tree: ``fanout5429``
     - sg13g2_buf_1, 201.8 fF, 1208 um, output slew 1.275
     - 1.0310
     - 7.5900
   * - slice tree: ``fanout5428``, ``fanout5427``, ``fanout5426``
     - sg13g2_buf_1 each, 92.2, 74.6 and 97.7 fF
     - 2.1620
     - 9.7520
   * - capture clock at ``u_slice3/u_kernel_buffer.open_count_q[1]$_DFF_PN0_/CLK``
     - 8.333 + 3.0849
     - 
     - 11.4179
   * - uncertainty, CRPR, recovery
     - -0.2600, +0.0520, -0.4264
     - 
     - 10.7835
   * - slack
     - 
     - 
     - +1.0315

Wire delays are included in the stage that the wire enters. The report
lines of the slowest stages are::

     4    0.0665    0.3691    0.4650    4.1518 v _0936_/Y (sg13g2_inv_1)
     4    0.0589    0.9125    0.9105    5.0695 ^ _0937_/Y (sg13g2_o21ai_1)
     2    0.0610    0.1486    0.5085    5.5807 ^ max_length1485/X (sg13g2_buf_4)
     8    0.2455    0.2053    0.2418    6.5037 ^ wire1479/X (sg13g2_buf_8)
                    0.2285    0.0553    6.5590 ^ u_slice3/fanout5429/A (sg13g2_buf_1)
     6    0.2018    1.2750    1.0310    7.5900 ^ u_slice3/fanout5429/X (sg13g2_buf_1)
     7    0.0922    0.5853    0.7836    8.4462 ^ u_slice3/fanout5428/X (sg13g2_buf_1)

Of the 6.596 ns from the launch clock to ``RESET_B``, the register takes
0.525 ns, the two bypass gates 1.389 ns, the spine 1.490 ns and the
slice's reset tree 3.193 ns.

The top's register and its drive
--------------------------------

``slice_reset_n_q$_DFF_P_`` is a sg13g2_sdfrbpq_1 at (2109.60, 986.58)
um, inside the spine between the slice rows. Its output net
``slice_reset_n_q`` (252 um, Metal2 22 um and Metal3 229 um) has two loads
besides two antenna diodes: the scan input of ``u_mbist.busy`` beside it and
the bypass inverter ``_0936_`` at (1897.44, 994.14).

The bypass is mapped into three gates: ``_0936_`` (sg13g2_inv_1) inverts
the register, ``_0782_`` (sg13g2_nand2_2) combines ``core_rst_n`` and
``test_mode``, and ``_0937_`` (sg13g2_o21ai_1) at (1786.56, 956.34) forms
``slice_reset_n``. Both ``_0936_`` and ``_0937_`` are of the smallest
drive. ``_0936_`` also feeds ``_1475_`` (sg13g2_nor2_2) 600 um further
west through ``wire1614``, so its net runs 432 um. ``_0937_`` drives the
west branch (``wire1484`` at x = 1548.00) and the east branch
(``max_length1485`` beside it), 248 um in all.

The wire to the east slices
---------------------------

The slices' ``rst_n`` pins are on Metal4 at the spine edge, at x = 1125.12
um for the west pair and x = 3274.56 um for the east pair (y = 887.80 and
1142.06 um). The gate ``_0937_`` stands 323 um west of the register, so
the east branch runs back past the register to reach the east slices:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - length (um)
     - layers (um)
   * - ``slice_reset_n``
     - ``_0937_`` (1786.56, 956.34)
     - 248
     - Metal2 3, Metal3 246
   * - ``net1484``
     - ``max_length1485`` (1788.96, 956.34)
     - 278
     - Metal2 4, Metal3 274
   * - ``net1481``
     - ``wire1482`` (2062.08, 956.34)
     - 259
     - Metal2 12, Metal3 247
   * - ``net1480``
     - ``wire1481`` (2309.76, 956.34)
     - 375
     - Metal3 375
   * - ``net1479``
     - ``wire1480`` (2689.44, 956.34)
     - 389
     - Metal2 14, Metal3 375
   * - ``net1478``
     - ``wire1479`` (3069.60, 956.34)
     - 455
     - Metal2 252, Metal3 202, Metal4 1

The east branch carries about 2,000 um of top wire from ``_0937_`` to the
pins, against a Manhattan distance of 1,320 um from the register. It is
well repeated. Its wire delays add up to 0.10 ns, and after
``max_length1485`` the slew at each repeater input stays between 0.08 and
0.23 ns. The west slices, whose pins lie 662 um from ``_0937_``, time at
+1.65 ns.

The reset tree inside the slice
-------------------------------

In the slice, ``rst_n`` (517 um from the pin, on Metal2 to Metal4) meets
an antenna diode and two buffers, ``fanout5441`` and ``fanout5429``. From
there 23 sg13g2_buf_1 cells, up to five deep, fan the reset out to the 125
flops, eight or fewer per buffer. They are the fanout repair of
``repair_design`` in the slice's placement stage and follow no placement
order. On the worst branch ``fanout5429`` at (920.16, 710.64) drives a 1208
um net that reaches ``u_ref/read_q`` at (397.92, 321.30) and four
buffers. The chain then goes west to ``fanout5428`` (702.24), back east to
``fanout5427`` (802.56) and ``fanout5426`` (975.36, 767.34), and ends at
``open_count_q[1]`` at (731.52, 737.10) in slice coordinates.
``def/slice_reset_tree.txt`` lists the whole tree.

Timed alone as the slice's sign-off times it (``classes/grade_slice``,
in_port class), the same four buffers take 3.147 ns, and with the 4.0 ns
port budget the slice passes at +0.357 ns. In the flat design the top
delivers ``rst_n`` about 3.48 ns after the slice's mean register clock,
about 0.5 ns inside the budget, which is where most of the flat +1.03 ns
comes from.

The clock side
--------------

The launch clock reaches ``slice_reset_n_q`` at 3.1556 ns through the
top's register tree, which includes the five ``register_root_delay``
buffers (0.57 ns). The capture clock reaches the slice flop at 3.0849 ns
through the top's ``clock_root`` tree, the slice's five ``clock_delay``
buffers and its own tree. Launch is 0.071 ns later than capture, and the
CRPR credit at ``u_clock_mux.u_mux/X`` gives 0.052 ns of it back, so the
clocks cost 0.019 ns. The recovery time is 0.4264 ns at an input slew of
0.618 ns.

Causes and proposed fixes
-------------------------

The path has 1.03 ns of margin, so the grade needs no change for it. Two
causes account for most of its length, and neither is a clock skew or an
unbuffered wire.

* The slice's reset tree is a chain of the weakest buffer, built by the
  fanout repair without regard to placement. It takes 3.19 ns, about half
  of the data path, and its first buffer drives 0.20 pF with a 1.27 ns
  slew. The proposed fix is a flow setting in the slice's placement stage:
  a buffer tree for ``rst_n`` built before ``repair_design``, from
  sg13g2_buf_8 at the pin to sg13g2_buf_4 clusters of at most eight flops
  by location, as the clock tree stage does for the clock. Judged from the
  buf_4 and buf_8 stages of the same report (0.16 to 0.28 ns at up to 0.25
  pF), such a tree would take well under 1 ns. This was not run.
* The top's bypass is two X1 gates on 432 um and 248 um of wire, 1.39 ns,
  and the o21ai_1's 0.91 ns slew adds about 0.25 ns to ``max_length1485``.
  The gate sits 323 um west of the register, which adds about 650 um of
  wire to the east slices. The proposed fix is in the RTL and placement:
  the bypass as one sized mux kept beside ``slice_reset_n_q`` (the
  register already carries ``keep``), a separate inverter for the other
  load of ``_0936_``, and both placed near the middle of the spine
  (x = 2200 um, halfway between the pairs' pins). This was not run.

No RTL or flow file was changed.

The scan_in[0] path
-------------------

The flat +0.0101 ns path (``flat/func_slow/func_slow_trace.rpt``) enters
at the top's ``scan_in[0]`` pin at (2173.44, 0.50) um on the south edge.
Its budget is half a period (4.1665 ns) from the top's reference register
at 3.1719 ns. The top's input buffer and eleven repeaters carry it 2,113 um
north through the channel between ``u_slice0`` and ``u_slice2`` and west
along the spine to ``u_slice0``'s ``scan_in[0]`` pin in 1.96 ns. In the
slice the path meets a hold delay cell and the port's input buffer before
the first flop of chain 0::

     1    0.0030    0.0567    0.6090    9.9167 ^ u_slice0/hold15438/X (sg13g2_dlygate4sd3_1)
     1    0.1214    0.7688    0.6317   10.5486 ^ u_slice0/input15045/X (sg13g2_buf_1)
                    0.7714    0.0388   10.5874 ^ u_slice0/in_data_q[2]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
                             -0.5277   10.5974   library setup time

The buffer stands at the pin, (991.68, 839.16) um in slice coordinates, and
drives 851 um of wire to ``in_data_q[2]`` at (190.56, 786.24). The scan
stitching gives chain 0 the westmost strip and starts it near the spine
edge, but the slice's scan pins lie together near x = 1000 um. At the
0.77 ns slew the setup time is 0.528 ns, against 0.413 ns at the 0.30 ns
slew of the scan_in[1] path, whose buffer drives 47 fF. The buffer and the
delay cell take 1.24 ns, and the setup another 0.53 ns. Of the slice's
scan inputs, scan_in[0] and scan_in[3] have such a delay cell and
scan_in[1] and scan_in[2] have none.

The proposed fix is a stronger input buffer on ``scan_in[0]`` of the slice
(sg13g2_buf_4 in place of sg13g2_buf_1), which should recover most of the
0.63 ns and of the 0.115 ns of extra setup time. The delay cell answers
the scan inputs' hold check against a minimum budget of 0 and may then be
needed less. Neither was run. The top's sign-off reads this path at
+0.1740 ns, because the slice's view gives its arc 0.164 ns more than the
netlist does (120 MHz grade: slice boundary paths, view against flat).

What was not done
-----------------

* No proposed fix was tried on a layout.
* Only func was traced. Mbist gives the same worst paths in the flat check
  of the run of record. Shift was not looked at.
* The mean register clock arrival used for the slice's budget was
  estimated from the slice's own report and the flat clock arrival at the
  slice's pin, not read from the flat design.
