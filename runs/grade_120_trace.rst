Flat timing against sign-off: the Liberty and the port budgets
==============================================================

Before the 120 MHz grade, the flat timing check (``scripts/flat_timing.py``
and ``scripts/flat_timing.tcl``, ``make check-flat-timing``) and the slice's
own sign-off disagreed on one path by 0.32 ns. At func, slow, the flat check
gave +0.040 ns on ``u_slice0/u_rotator.real_low_q[7]`` ->
``u_slice0/u_rotator.reference[7]$_SDFF_PN1_/D``. The slice's sign-off gave
+0.360 ns on the same endpoint. The whole difference comes from the Liberty
files. The flat check read the kit's standard-cell views
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``). Every sign-off
session reads the ORFS platform's
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``). With the platform's files the
flat check gives +0.3602 ns on the path, which is the sign-off figure to
0.1 ps. Neither CRPR nor the derates nor the uncertainty contributes.

A second difference was in the top's port budgets. The flat check counted
them from another register than the top's sign-off did, because
``at_mean_arrival`` took its mean over every register of the flat design.
The check now reads the constraints that the top's sign-off wrote. On
``scan_in[1]`` the two timers then agree up to the slice's pin, and the flat
figure at func, slow goes from +0.155 ns to +0.111 ns, further from the
top's +0.221 ns. The rest lies inside the slice's abstract view (see "The
port budgets" below). Every figure in the sections before that one is
from the Liberty change alone.

What was run
------------

The inputs were the sign-off folders of two runs of record:

* the release 1.0 run of record's sign-off (``mce_slice`` and ``mce_top``)
* the release 1.1 run of record's sign-off (``mce_slice_eco1`` and
  ``mce_top_eco1``)

From each folder the runs used the sign-off netlist ``layout/final.v`` and
the SPEF of both corners. For every mode and corner they also read the
sign-off session's ``sta.tcl``, ``sta.log``, ``effective.sdc``,
``setup.rpt``, ``hold.rpt`` and ``sta.tsv``. Nothing was written to those
folders.

Everything generated is in ``build/h_trace120``. Every
session ran with at most 4 threads in total. All except the failing-input
runs used ``MCE_CORE_PERIOD=8.68``.

* ``before_1.0``, ``before_1.1``: the flat check as it was, copied
  unchanged to ``orig/``, over all three modes and both corners.
* ``trace_before_1.[01]_func_slow.rpt``: the same sessions (``orig/``, func,
  slow), sourced by a small wrapper (``trace_wrap.tcl``). The wrapper also
  writes the path to ``reference[7]`` with the clocks expanded
  (``report_checks -format full_clock_expanded``).
* ``after_1.0``, ``after_1.1``: the changed check over all modes and
  corners, with ``--trace 'u_slice0/u_rotator.reference[7]$_SDFF_PN1_/D'``.
  The call was::

    MCE_CORE_PERIOD=8.68 python3 scripts/flat_timing.py \
      --top SIGNOFF/mce_top --slice SIGNOFF/mce_slice \
      --top-netlist SIGNOFF/mce_top/layout/final.v \
      --slice-netlist SIGNOFF/mce_slice/layout/final.v \
      --out build/h_trace120/after_1.0 --threads 2 \
      --trace 'u_slice0/u_rotator.reference[7]$_SDFF_PN1_/D'

  Release 1.1 used ``mce_top_eco1`` and ``mce_slice_eco1``. The two
  releases ran side by side, each with 2 threads.
* Two sessions to isolate the cause, both with the old script:

  * ``orfslib_only_1.0`` (``orig_orfslib/``) changes only the
    standard-cell directory to the platform's.
  * ``trace_kitnorange_1.0_func_slow.rpt`` (``orig_kitnorange/``) reads
    the kit's slow view with its ``rise_capacitance_range`` and
    ``fall_capacitance_range`` lines removed.

* ``libcmp/``: a comparison of the two Liberty sets, table by table.
* ``stages.py`` and ``perstage.py``: they split the expanded reports into
  the stages below.

Sign-off session, compared with the old flat check
--------------------------------------------------

Each level's sign-off session (``timing/MODE/CORNER/sta.tcl``, the same
script body in all 24 sessions of both releases) does the following. The
old flat check is compared at each step.

* **Liberty.** Sign-off reads
  ``/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{slow_1p08V_125C,fast_1p32V_m40C}.lib``
  and the kit's ``RM_IHPSG13_2P_512x32_c2_bm_bist_{slow_1p08V_125C,fast_1p32V_m55C}.lib``.
  The flat check read the same SRAM views but the kit's standard-cell
  views. **This is the difference.**
* **Derates.** Both read 0.95 early and 1.05 late, on cell and on net
  delays. The slice's come from ``constraints/mce_slice/interface.sdc``
  and the top's from ``constraints/mce_top/*.sdc``. The slice's
  ``effective.sdc`` shows ``set_timing_derate -early 0.95 / -late 1.05``.
  Same in both.
* **Uncertainty.** 0.26 ns setup and 0.05 ns hold in both SDCs. Same in
  both.
* **Analysis type and CRPR.** Sign-off sets ``on_chip_variation`` and
  leaves CRPR at the timer's default: on, ``same_pin``. The flat check set
  none of this. The standalone ``sta`` 3.1.0 has the same defaults, so the
  old flat report already shows the OCV split and a CRPR credit. Same in
  effect.
* **Other checks.** Sign-off enables recovery/removal and gated-clock
  checks. Both are on by default in ``sta`` 3.1.0. Same in effect.
* **Propagated clocks.** Sign-off sets propagated clocks on every
  non-virtual clock and ``::clock_tree_built 1``. The flat check set
  ``set_propagated_clock [all_clocks]`` (there is no virtual clock) and
  the same variable. Same.
* **SPEF.** Sign-off reads the SPEF, reads the SDC, then reads the SPEF
  again (the SDC's ``at_mean_arrival`` queries keep reduced net models).
  The flat check read it only before the SDC. No difference in any result
  here (see the ``orfslib_only_1.0`` column below).
* **SDC variables.** Sign-off sets ``SIGNOFF_CORNER/ROLE/MODE`` and reads
  the SDC from the project root. None of the SDCs uses these variables.
  The flat check read the SDC relative to the working directory.

Sign-off also ignores ``set_clock_latency`` on pins and skips pin and
wire loads on supply ports. Neither occurs in the
top's SDCs or in a Verilog netlist.

The path from both timers, stage by stage
-----------------------------------------

The path is func, slow, setup, in ns. It starts at
``u_rotator.real_low_q[7]$_DFF_P_/CLK`` (sg13g2_sdfrbpq_1) and runs through
35 cells to ``u_rotator.reference[7]$_SDFF_PN1_/D``. The flat columns are
``u_slice0``. "Top tree" runs from ``clk`` to the slice's clock pin (the
input of ``u_slice0/clock_delay_4``). In the slice's sign-off it is only the
``clk (in)`` stage of the port's sg13g2_buf_4 driver, at zero source
latency. The sign-off columns are the sign-off's own ``setup.rpt``, which
does not change.

================================================ ========= ========= ========= ========= ========= =========
stage                                            sign-off  flat      flat      sign-off  flat      flat
                                                 1.0       before    after     1.1       before    after
                                                           1.0       1.0                 1.1       1.1
================================================ ========= ========= ========= ========= ========= =========
launch: top tree to the slice's clk pin          0.0805    1.2906    1.2741    0.0805    1.2906    1.2741
launch: slice tree, clk pin to CLK               2.0662    2.1116    2.0911    2.0662    2.1116    2.0911
launch clock at CLK                              2.1467    3.4022    3.3652    2.1467    3.4022    3.3652
data path, CLK to D (clock to Q and 35 cells)    7.5037    7.7962    7.5038    7.5037    7.7962    7.5038
data arrival time                                9.6504    11.1984   10.8690   9.6504    11.1984   10.8690
capture: top tree to the slice's clk pin         0.0728    1.1326    1.1513    0.0728    1.1326    1.1513
capture: slice tree, clk pin to CLK              1.8828    1.8818    1.9053    1.8832    1.8822    1.9057
capture clock at CLK (after the 8.68 ns edge)    1.9556    3.0144    3.0566    1.9560    3.0148    3.0570
clock uncertainty                                -0.2600   -0.2600   -0.2600   -0.2600   -0.2600   -0.2600
CRPR credit                                      +0.0872   +0.2569   +0.2047   +0.0872   +0.2569   +0.2047
library setup time                               -0.4521   -0.4531   -0.4521   -0.4521   -0.4531   -0.4521
data required time                               10.0107   11.2382   11.2292   10.0111   11.2386   11.2296
**slack**                                        0.3602    0.0398    0.3602    0.3606    0.0402    0.3606
================================================ ========= ========= ========= ========= ========= =========

The 0.3204 ns of release 1.0 splits as follows:

* data path: +0.2925 ns
* clock: +0.0270 ns. That is launch later than capture by 0.3878 ns,
  against 0.1911 ns in sign-off, less the CRPR credit, 0.2569 ns against
  0.0872 ns. The result is 0.1309 ns against 0.1039 ns.
* library setup: +0.0010 ns

After the change the net clock term is 0.1039 ns in both timers.

The top's clock tree (``clk`` -> ``u_clock_mux.u_mux`` ->
``clkbuf_0_clock_root`` -> ... -> ``clkbuf_1_0_3_clock_root``) is the
physical difference between the two timers. It is shared by launch and
capture up to ``u_slice0/clkbuf_0_clk_regs/X``, the last common pin in both
timers. The flat check gave full CRPR credit there both before and after.
After the change, that pin is reached at 2.1340 ns late and 1.9293 ns
early, and the difference, 0.2047 ns, is the credit. In the slice's
sign-off the same pin is at 0.9155/0.8283 ns, a credit of 0.0872 ns. The
shared path is thus about 2.0 ns nominal, and 5 % either way of it is
0.20 ns, not 3.8 ns and 0.38 ns. Almost all of it is given back, so the top
tree contributes nothing net. CRPR is not the cause.

Stage by stage, every cell of the data path is 1 to 12 ps slower with the
kit's Liberty, and its output load is 3 to 11 % higher. Examples:

* ``real_low_q[7]/Q``: 424.2 ps at 24.0 fF, against 417.0 ps at 22.7 fF
* ``place11032/X``: 273.6 ps at 49.5 fF, against 262.0 ps at 44.6 fF
* ``_30699_/Y`` (a21oi_1): 222.5 ps, against 206.8 ps

``perstage.py`` prints the full list.

The cause
---------

The kit's standard-cell views are revision 0.1.4 (2025-11-04). The ORFS
platform's are revision 0.1.3 (2025-06-13). Both give 412 input pins a
``rise_capacitance_range`` and ``fall_capacitance_range``:

* The platform gives each range one value, its ``rise_capacitance``.
* The kit gives a real spread, for example a21o_1 ``A1`` rise
  (2.384, 2.691) fF against 2.557 fF.

OpenSTA loads late (max) delays with the top of a range and early (min)
delays with the bottom. As a result, with the kit's files:

* every late stage of the data path drives more load, +0.2925 ns over the
  path;
* the launch clock is later and the capture clock earlier by more than the
  extra CRPR credit gives back, +0.0270 ns.

Two checks confirm this. With the kit's slow view stripped of its
capacitance ranges, the old script gives +0.3601 ns on the path
(``trace_kitnorange_1.0_func_slow.rpt``), against +0.3602 ns with the
platform's. So the kit's timing tables, which differ from the platform's in
about ten cells (``libcmp/timing_tables_slow.txt``), count for 0.1 ps here.
Those tables differ by under 0.5 % in a21oi/o21ai/nand4/nor4/a22oi and up
to 13 % in dfrbpq/sdfrbp. With only the standard-cell directory changed,
the old script gives exactly the changed check's figures in all twelve mode
and corner cells (``orfslib_only_1.0`` below). The other alignments change
no figure on these layouts.

The fix
-------

``scripts/flat_timing.tcl`` now makes the following changes:

* It reads the standard-cell Liberty from
  ``$FLOW_HOME/platforms/ihp-sg13g2/lib``. ``FLOW_HOME`` is exported by the
  Makefile, with ``/opt/orfs/flow`` when unset, the same files as every
  sign-off session and ``flow/mce_slice/libraries.tcl``. The SRAM views
  still come from ``$PDK_ROOT``. Each file read is logged, and a missing
  one stops the session.
* It sets what the sign-off sessions set, rather than relying on the
  timer's defaults. After the SDC it sets ``on_chip_variation``, CRPR on
  with ``same_pin`` (the session stops if CRPR reads back off),
  recovery/removal checks, gated-clock checks and propagated clocks on
  non-virtual clocks.
* It reads and checks the SPEF of both levels again after the SDC, as
  sign-off does.
* It reads the SDC from the project root, wherever the session starts.
  ``SIGNOFF_CORNER/ROLE/MODE`` are set as sign-off sets them. The period
  stays in ``MCE_CORE_PERIOD`` (``constraints/grade.tcl``), and the log
  quotes it.
* It writes the path reports with expanded clocks and 4 digits, as
  sign-off does. ``FLAT_TRACE`` writes the worst setup and hold path to
  named endpoints.

``scripts/flat_timing.py`` now stops if ``MCE_CORE_PERIOD`` is unset. It
prints the period, passes ``--trace``, and quotes the first error of a
session that stops before its summary. ``flow/checks.mk`` needs no change.

Rerun on 1.0 and 1.1
--------------------

The table gives the worst slack in ns. "before" is the old check and
"after" the changed one. ``orfslib_only`` is the old check with only the
platform's Liberty. The sign-off columns are the worst slack of each
level's own sign-off, from ``sta.tsv``, for comparison. All runs passed,
with 0 violating endpoints.

====== ====== ====== ======= ======= ======= ======= ============ ======= ======= ======= =======
mode   corner check  before  after   before  after   orfslib_only slice   top     slice   top
                     1.0     1.0     1.1     1.1     1.0          s/o 1.0 s/o 1.0 s/o 1.1 s/o 1.1
====== ====== ====== ======= ======= ======= ======= ============ ======= ======= ======= =======
func   slow   setup  0.040   0.155   0.040   0.155   0.155        0.360   0.221   0.361   0.221
func   slow   hold   0.295   0.351   0.295   0.351   0.351        0.294   0.351   0.294   0.351
func   fast   setup  2.511   2.570   2.511   2.570   2.570        2.959   2.555   2.959   2.555
func   fast   hold   0.021   0.072   0.021   0.072   0.072        0.028   0.100   0.028   0.100
shift  slow   setup  0.469   0.657   0.468   0.656   0.657        18.792  0.657   18.792  0.656
shift  slow   hold   0.134   0.130   0.134   0.130   0.130        0.294   0.109   0.294   0.109
shift  fast   setup  4.634   4.631   4.634   4.631   4.631        22.544  4.641   22.544  4.641
shift  fast   hold   0.021   0.042   0.021   0.042   0.042        0.028   0.033   0.028   0.033
mbist  slow   setup  0.040   0.155   0.040   0.155   0.155        0.360   0.221   0.361   0.221
mbist  slow   hold   0.295   0.351   0.295   0.351   0.351        0.294   0.351   0.294   0.351
mbist  fast   setup  2.511   2.570   2.511   2.570   2.570        2.959   2.555   2.959   2.555
mbist  fast   hold   0.021   0.072   0.021   0.072   0.072        0.028   0.100   0.028   0.100
====== ====== ====== ======= ======= ======= ======= ============ ======= ======= ======= =======

After the change, the reference[7] path is no longer the flat worst at
func/mbist slow. It times at +0.3602 ns (1.0) and +0.3606 ns (1.1), the
sign-off figures.

The flat worst at func/mbist slow is now +0.155 ns, on the top's scan input
paths into the slices, for example ``scan_in[1]`` ->
``u_slice0/u_kernel_buffer.g_entry[26].word_q[7]``. These are port budgets
counted from ``at_mean_arrival core_clk``, which the next section changes.

The shift slow setup worst, ``core_rst_n`` ->
``u_distributor.gen_lane[3].drop_address_q[8]`` at +0.657/+0.656 ns, now
equals the top's sign-off (0.656646/0.655758 ns). The old check had
0.469 ns.

Failing inputs
--------------

The changed check was run three times on bad input. Each log is in the
build folder.

* ``fail_liberty.log``: ``FLOW_HOME`` points to a folder without the
  platform. The check failed, exit status 1::

    FAIL func_slow: sta stopped with status 1 before its summary (Error: flat_timing.tcl, 30 flat_timing:
    missing .../h_trace120/no_such_flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib), see ...

* ``fail_period.log``: ``MCE_CORE_PERIOD`` unset. The check failed, exit
  status 1::

    flat_timing: MCE_CORE_PERIOD is not set (8.68 for releases 1.0 and 1.1, 8.333 for the 120 MHz grade)

* ``fail_slack.log``: ``MCE_CORE_PERIOD=8.0`` on the release 1.0 layouts,
  func, slow. This gives a negative slack, and the check failed with exit
  status 1::

    func   slow   setup   -0.320    -20.189       142
    FAIL func_slow: setup wns -0.320 ns, tns -20.189 ns, 142 endpoints

  It also shows that the period reaches the check only through the
  environment, as the 120 MHz grade run (8.333 ns) will need.

The port budgets
----------------

The top's SDCs count every core_clk port budget from ``at_mean_arrival
core_clk``. The sign-off command's SDC library (``sdc.tcl``) picks the register clock pin
nearest the mean clock arrival and gives it as ``-reference_pin`` to every
``set_input_delay`` and ``set_output_delay``. In the top's sign-off
(``openroad``, the slices as abstract views) it skips block masters, so the
mean is over the top's own registers. In the flat check (``sta``, no
OpenDB) the mean also counts every slice register and the SRAM clock pins.
The two timers therefore chose different references at func, slow:

* top's sign-off: ``u_collector.out_data[167]$_DFF_P_/CLK``, 3.1755 ns late
* old flat check: ``u_distributor.input_data_q[105]$_DFF_P_/CLK``,
  3.1319 ns late

The flat budgets thus started 0.044 ns earlier, in the check's favour.

The fix
~~~~~~~

For each mode and corner, ``scripts/flat_timing.py`` now gives the session
the top's sign-off ``timing/MODE/CORNER/effective.sdc`` in the environment
variable ``FLAT_EFFECTIVE_SDC``. That file was written by ``write_sdc`` in
the sign-off session. It holds the clocks, uncertainty, derates, case
analysis, the port delays with their resolved reference pins, loads,
driving cells and exceptions. Before the session starts, the script
checks the following, and a failure stops that mode and corner:

* The file begins as a ``write_sdc`` output of ``mce_top``.
* The ``sta.tcl`` next to it was run for the same mode and corner and read
  ``constraints/mce_top/MODE.sdc``.
* Its clock names and count of case settings equal those of the mode's
  SDC (func 2, mbist 3, shift 1).
* Its core period and reset bound equal ``MCE_CORE_PERIOD``.

The file gives no units, so the session reads it in the command units
that ``sta.tcl`` set before ``write_sdc`` (``-time ns -capacitance fF
-resistance kohm``) and then restores its own for the reports. Any warning
while reading stops the session, so an object missing from the flat design
cannot drop a constraint.

Without the variable, ``scripts/flat_timing.tcl`` reads the mode's SDC as
before. ``scripts/functional_margin.tcl`` and
``scripts/risk_spine_bist.tcl`` source it that way and time as they did.
``--estimate`` keeps the mode's SDC too.

The first trial read the SPEF again after the effective SDC, as the check
did after the mode's SDC. With no timing in between, the second
``read_spef -path`` added to the slice networks already held and doubled
their wire capacitance (``u_slice0/_12524_``: 0.00888 pF once, 0.01776 pF
twice). That trial gave -2.044 ns at func, slow (``trial_1.0``,
``trial_1.1``). The SPEF is now read once when the effective SDC is used.
The mode's SDC path keeps both reads, because its arrival queries come
between them.

The scan_in[1] path
~~~~~~~~~~~~~~~~~~~

The path is ``scan_in[1]`` -> ``u_slice0/u_kernel_buffer.g_entry[26].word_q[7]$_DFF_P_/SCD``,
release 1.0, func, slow, setup, in ns. The top's sign-off ends at the
slice's ``scan_in[1]`` pin, with the abstract view's setup arc against
the slice's ``clk`` pin. The flat columns run on through
``u_slice0/input13087`` (sg13g2_buf_1) to the flop and through the
slice's own tree to its ``CLK``.

========================================== ======== ======== ========
stage                                      top s/o  flat     flat
                                                    before   after
========================================== ======== ======== ========
reference pin, late arrival                3.1755   3.1319   3.1755
input external delay (4.34)                7.5155   7.4719   7.5155
data at the slice's scan_in[1] pin         9.8520   9.8088   9.8524
data at SCD                                         10.3552  10.3988
capture clock at the slice's clk pin       9.8243   9.8317   9.8317
capture clock at CLK                                11.2667  11.2667
clock uncertainty                          -0.2600  -0.2600  -0.2600
setup (abstract arc / library)             +0.5086  -0.4966  -0.4966
data required time                         10.0729  10.5101  10.5101
**slack**                                  0.2209   0.1550   0.1113
========================================== ======== ======== ========

Up to the slice's pin, the changed check and the top's sign-off now agree
to 0.4 ps. From the pin the flat check times 0.5464 ns of data path and
1.4350 ns of clock tree with the clock gate, and with the 0.4966 ns library
setup this is an arc of -0.3920 ns. The abstract view
(``mce_slice_slow.lib``) gives -0.5086 ns for the same arc, 0.1166 ns more
in favour of the path. Less the 7.4 ps later clock at the pin in the flat
view, that is the 0.110 ns between the two. At the fast corner the arc
agrees within 0.6 ps (flat -0.2892 ns, view -0.2948 ns), and the path
gives +2.5545 ns flat against +2.5551 ns in the top's sign-off. Why the
slow view is more favourable was not traced. The views are written by
``write_timing_model`` in the slice's flow.

Rerun with the effective SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both releases were run with the call shown under "What was run", with
``--out`` in ``build/h_flat2/after_1.0`` and
``after_1.1`` and ``--trace`` on the SCD pin above, 2 threads each, side
by side. Both passed. The table gives the worst slack in ns. "before" is
the check with the platform's Liberty and the mode's SDC (the "after"
columns of the earlier table). The sign-off figures are from each level's
``report.json``. mbist gave the same figures as func in every column.

====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
mode   corner check  before after  top    slice  before after  top    slice
                     1.0    1.0    s/o    s/o    1.1    1.1    s/o    s/o
                                   1.0    1.0                  1.1    1.1
====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
func   slow   setup  0.155  0.111  0.221  0.360  0.155  0.111  0.221  0.361
func   slow   hold   0.351  0.351  0.351  0.294  0.351  0.351  0.351  0.294
func   fast   setup  2.570  2.555  2.555  2.959  2.570  2.555  2.555  2.959
func   fast   hold   0.072  0.072  0.100  0.028  0.072  0.072  0.100  0.028
shift  slow   setup  0.657  0.657  0.657  18.792 0.656  0.656  0.656  18.792
shift  slow   hold   0.130  0.109  0.109  0.294  0.130  0.109  0.109  0.294
shift  fast   setup  4.631  4.641  4.641  22.544 4.631  4.641  4.641  22.544
shift  fast   hold   0.042  0.033  0.033  0.028  0.042  0.033  0.033  0.028
====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

The flat check is nowhere better than the top's sign-off. Shift, the slow
hold and the fast setup now equal it to the reported digit. The remaining
differences are these:

* **func/mbist slow setup**, 0.111 against 0.221 ns: the same
  ``scan_in[1]`` path, with the 0.110 ns inside the slice's abstract view
  described above.
* **func/mbist fast hold**, 0.072 against 0.100 ns: the flat worst is
  ``u_slice2/u_kernel_buffer.g_entry[37].word_q[28]`` -> ``out_voxel[28]``
  inside the slice, which the top's sign-off cannot see. The top's own
  worst (``u_mbist.slice_fail_q[10]`` -> ``slice_fail_q[4]``) is not the
  flat worst.
* **Hold against the slice's sign-off** (0.351 against 0.294 ns slow,
  0.072 and 0.033 against 0.028 ns fast): the slice's worst is its
  ``bist_addr[3]`` input budget, which in the flat view is a real path from
  the top's BIST controller, so it is not a path both see.
* **shift setup against the slice's sign-off**: the slice times its shift
  ports against the 25 ns budget and the flat worst is a top-level path
  (``core_rst_n``, ``axi_clk_out``).

The old path was rerun once more, without ``FLAT_EFFECTIVE_SDC``, on
release 1.0, func, slow (``old_path_1.0``). It gave +0.155 and +0.351 ns
as before, which is what ``scripts/functional_margin.tcl`` and
``scripts/risk_spine_bist.tcl`` still get.

For the 120 MHz grade (8.333 ns) the scan ports lose 0.174 ns of budget.
With the top's sign-off budgets, the flat check then gives about
-0.062 ns on ``scan_in[1]`` where the top's sign-off gives about
+0.047 ns. This is an estimate from the 8.68 ns figures, not a run.

Failing inputs
~~~~~~~~~~~~~~

The changed check was run four times on bad input, each on release 1.0
layouts, with logs in the build folder. All four failed with exit status 1.

* ``fail_inputs.log``: a top folder (``bad_top/``) with func, slow holding
  the mbist ``effective.sdc``, mbist, slow holding the func ``sta.tcl``, and
  the other corners without ``effective.sdc``::

    FAIL func_slow: .../bad_top/timing/func/slow_1p08V_125C/effective.sdc holds clocks and case settings
      (['axi_clk', 'axi_clk_out', 'core_clk'], 3), constraints/mce_top/func.sdc (['axi_clk', 'axi_clk_out', 'core_clk'], 2)
    FAIL mbist_slow: .../bad_top/timing/mbist/slow_1p08V_125C/sta.tcl times func slow_1p08V_125C from
      ['.../constraints/mce_top/func.sdc'], not mbist slow_1p08V_125C
    FAIL func_fast: missing .../bad_top/timing/func/fast_1p32V_m40C/effective.sdc

  Its shift, slow cell still held the record's own file and gave
  +0.657/+0.109 ns.
* ``fail_warning.log``: shift, slow, with one ``set_load`` port renamed
  (``out_firsts``)::

    Warning 366: effective.sdc line 944, port 'out_firsts' not found.
    FAIL shift_slow: sta stopped with status 1 before its summary (Error: flat_timing.tcl, 134 flat_timing:
      1 warnings reading .../bad_top/timing/shift/slow_1p08V_125C/effective.sdc), ...

* ``fail_names.log``: shift, slow, with the reference pin renamed
  (``u_collector.out_data[999]``). ``-reference_pin`` on a missing pin is
  an error, and the session stopped at the first one.
* ``fail_period.log``: the record's folders with ``MCE_CORE_PERIOD=8.333``::

    FAIL func_slow: .../mce_top/timing/func/slow_1p08V_125C/effective.sdc was written at core period
      ['8.680000'] ns, not 8.333 ns

  The 120 MHz grade therefore needs the top signed off at 8.333 ns before
  the flat check can run.

Left as it is
-------------

The following differences between the flat check and sign-off remain. They
are facts of the flat view or of the tools, not settings.

* **The top's clock tree.** It drives the slice clock pins in the flat
  view. In the slice's sign-off they are driven by an ideal edge through a
  sg13g2_buf_4 driver, and in the top's sign-off by the slice's abstract
  view (``build/mce_slice*/views/mce_slice_*.lib``). This moves every
  slice register's clock by about 1.2 ns. CRPR gives the shared part back
  on paths inside one slice.
* **The slice's abstract view at the slow corner.** With the top's
  sign-off budgets, the flat func slow worst is +0.111 ns on ``scan_in[1]``
  against the top's sign-off +0.221 ns. The whole 0.110 ns lies in the
  view's setup arc (see "The port budgets"). It was not traced further.
  The fast hold worst has another cause. It is +0.072 ns on
  ``u_slice2/u_kernel_buffer.g_entry[37].word_q[28]`` ->
  ``out_voxel[28]``. The slice's sign-off has +0.0776 ns on that path, and
  its own worst, +0.028 ns on the ``bist_addr[3]`` input budget, is a real
  top-level path in the flat view. The 4 to 6 ps between the four copies
  and the slice's sign-off on the kernel-buffer path were not traced. The
  top tree that drives each copy's clock pin is the likely source.
* **The tools.** The flat check runs standalone ``sta`` 3.1.0 on
  ``final.v``. Sign-off runs ``openroad`` 26Q2 on ``final.odb``, with
  ``-threads 1``. The defaults read back the same (CRPR on, ``same_pin``,
  gated and recovery checks on).
* **Documentation.** The "Flat timing" section of the checks manual now
  says which Liberty and which constraints the check reads. Its table of
  checks still lists "the top's SDC by mode" as an input. The scan-shift check still takes pin directions and buffer functions
  from the kit's Liberty, which does not bear on timing.
