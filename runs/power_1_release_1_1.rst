Power 1: release 1.1's workload power by group, unit and macro
================================================================

This is the "before" figure for the low-power derivative. That derivative replaces each slice's three two-port
512x32 SRAMs (``RM_IHPSG13_2P_512x32_c2_bm_bist``) with six single-port 256x32 banks
(``RM_IHPSG13_1P_256x32_c2_bm_bist``). Nothing was rebuilt and no sign-off step was run again. The figures come from
sign-off's last full runs of ``mce_slice_eco1`` and ``mce_top_eco1`` (``build/signoff/``, 25 Dec). Both folders
are complete: ``report.json``, ``power/`` (``power.tcl``, ``clocks.tcl``, ``macroN.lib``, ``ports.sdc``,
``mode.sdc`` and ``instances.tsv``), ``activity/`` (``activity.tcl``, ``run.log``), ``parasitics/`` and
``layout/final.odb``.

What was run
------------

``make power-breakdown-eco1`` (``flow/power.mk``, included from the Makefile) took 31 s with 2 threads. It wrote
``build/power/eco1/{slice,top}.txt``, and a ``.json`` beside each with the figures. It runs
``scripts/power_breakdown.py`` once per level, and each run starts two openroad sessions of
``scripts/power_breakdown.tcl``:

* The power session reads the same inputs as sign-off's power session. The driver takes them from
  ``power/power.tcl``:

  * ``sg13g2_stdcell_typ_1p20V_25C.lib``
  * sign-off's ``power/macroN.lib``. The script checks that each one equals the kit's typical Liberty (and, at
    the top, the slice view ``mce_slice_typ.lib``) once clocked arcs are made combinational.
  * ``layout/final.odb``
  * ``parasitics/typ_1p20V_25C.spef``
  * ``power/ports.sdc``, which holds only the ports' drivers and loads
  * ``activity/activity.tcl``. This is each pin's density and duty from the bench's ``test=workload``: 215,382 ns,
    with clk at 8.68 ns over 24,813 cycles. It annotates 100% of the pins.

  The session prints ``report_power`` and writes each instance's internal, switching and leakage power.
* The grouping session repeats sign-off's ``power/clocks.tcl``. It uses that session's Liberty files (macro arcs
  still clocked) and ``mode.sdc`` with propagated clocks. It marks every cell that has an output on a clock net.

The driver exits with a failure in three cases:

* 2: an input file is missing.
* 3: a ``report_power`` line, an instance-table line or a Liberty ``when`` cannot be parsed, or a session failed.
* 4: its total is more than 1% away from sign-off's ``power_mw``.

A hardened block is counted the way sign-off counts it: "each mce_slice counts with the 55.63 mW of its own run".
The slices' breakdown comes from the slice run (``slice.json``).

Report lines
------------

::

  slice: total 55.6298 mW, sign-off power_mw 55.6298 mW: +0.00000% (tolerance 1%) AGREE
         instances: 105439 here, 105439 in sign-off's power/instances.tsv, 0 named in one only; largest difference 0 nW
         groups: 0 instances grouped differently from sign-off's power/clocks.log
  top:   sum of instances 12.870 mW; + 4 x 55.6298 mW of the slice's own run (u_slice0..3)
         total 235.3892 mW, sign-off power_mw 235.3892 mW: +0.00000% (tolerance 1%) AGREE
         instances: 90576 here, 90576 in sign-off's power/instances.tsv, 0 named in one only; largest difference 0 nW
         groups: 0 instances grouped differently from sign-off's power/clocks.log
  slice report_power: Total 4.532191e-02 1.030058e-02 7.311471e-06 5.562981e-02 (internal, switching, leakage, total W)
  top   report_power: Total 8.752801e-03 4.115110e-03 2.118257e-06 1.287003e-02

The agreement is exact, instance by instance, because the inputs and the openroad build are the same as
sign-off's. The stated tolerance is therefore 0.001%, and the script's failure threshold is 1%. README's 55.6 mW
and 235.4 mW are reproduced.

One detail matters for the grouping. If it were done in the power session with the macro Liberty (clocked arcs
made combinational), clocks would propagate out through the slice outputs. A first try at the top put 272 cells in
the wrong group that way, which is why grouping runs in its own session on sign-off's original Liberty files.

By group (mW)
-------------

The groups are sign-off's own:

* macro: the LEF blocks.
* clock: a cell with an output on a clock net, which covers clock gates, clock buffers and inverters, and the clock
  mux.
* sequential: the other registers.
* combinational: everything else.

Slice (55.630 mW):

==========================================  ======  ========  =========  =======  ======  =====
group                                        cells  internal  switching  leakage   total      %
==========================================  ======  ========  =========  =======  ======  =====
macros (3 SRAMs)                                 3    25.854      0.032    0.001  25.886   46.5
registers (flops)                             2521    10.465      0.876    0.002  11.344   20.4
clock tree: clock gates                         38     0.076      0.003    0.000   0.079    0.1
clock tree: clock buffers and inverters        672     5.228      2.549    0.001   7.777   14.0
**registers with the clock tree**             3231    15.768      3.428    0.003  19.199   34.5
combinational logic                         102205     3.700      6.841    0.004  10.544   19.0
total                                       105439    45.322     10.301    0.007  55.630  100.0
==========================================  ======  ========  =========  =======  ======  =====

Top (235.389 mW). The four slices are counted at the slice level's figures, and their internal, switching and
leakage split is 4 x the slice's. Sign-off's own internal, switching and leakage figures for the top (8.753, 4.115
and 0.0021 mW) leave the slices out.

==========================================  ======  ========  =========  =======  =======  =====
group                                        cells  internal  switching  leakage    total      %
==========================================  ======  ========  =========  =======  =======  =====
macros (4 slices)                                4   181.287     41.202    0.029  222.519   94.5
registers (flops)                              870     4.527      0.595    0.001    5.122    2.2
clock tree (1 gate, 220 buffers, 1 mux)        222     3.425      2.222    0.000    5.646    2.4
**registers with the clock tree**             1092     7.951      2.816    0.001   10.768    4.6
combinational logic                          89480     0.802      1.299    0.001    2.103    0.9
total                                        90576   190.040     45.318    0.031  235.389  100.0
==========================================  ======  ========  =========  =======  =======  =====

Whole chip core, with the slices' content (4 x slice groups + the top's own):

* SRAM macros (12): 103.545 mW (44.0%)
* registers with the clock tree: 87.565 mW (37.2%)
* combinational logic: 44.279 mW (18.8%)

By unit (mW)
------------

**Names.** The netlists are flat.

* Flops keep their RTL path: ``u_corr/acc_q[3]$_DFF_P_`` in the slice, ``u_distributor.gen_lane[0]...`` in the
  top.
* Some buffers that the layout stages inserted inside a unit carry its prefix (``u_ref/wire13396``).
* Synthesis names the flattened logic ``_N_``.
* Layout stages name their buffers ``placeN``, ``fanoutN``, ``holdN``, ``wireN`` and so on.

**The rule** is applied in this order:

1. A macro goes to the unit its name starts with (``u_ref/u_macro`` goes to ``u_ref``).
2. A cell in sign-off's clock group goes to the clock tree.
3. Any other cell goes to the unit named by the text before its first ``/``, ``.``, ``[`` or ``$``.
4. The level's own flops and the cells that its stages named (``eco1_id_*``, ``scan_*_buffer``) go to the level's
   own glue.
5. Everything else maps to no unit. Those cells are counted and listed, never dropped.

Slice:

==============================================================  ======  ======  ======  =====
unit                                                             cells   macro   total      %
==============================================================  ======  ======  ======  =====
u_ref (wrapper + SRAM)                                             612   8.640   9.544   17.2
u_acc_i (wrapper + SRAM)                                           559   8.624   9.393   16.9
u_acc_q (wrapper + SRAM)                                           582   8.623   9.410   16.9
u_corr                                                             354           1.311    2.4
u_cordic                                                           251           0.720    1.3
u_sincos                                                           267           0.608    1.1
u_kernel_buffer                                                   2564           3.299    5.9
u_rotator                                                          384           1.453    2.6
u_accumulator                                                      101           0.243    0.4
slice own flops and glue                                           396           1.464    2.6
clock tree                                                         710           7.856   14.1
no unit: synthesis name ``_N_`` (flattened logic)                23028           7.393   13.3
no unit: layout-stage buffers and input diodes                    3001           2.936    5.3
no unit: physical cells (fill, decap, antenna)                   72630           0.000    0.0
total                                                           105439          55.630  100.0
==============================================================  ======  ======  ======  =====

In the slice, 98,659 cells map to no unit: 10.328 mW, 18.6% of the total, or 35% of the standard-cell power. The
unit figures above are therefore the units' named cells only: mostly their flops, plus the buffers placed under
their names. They are lower bounds on each unit's logic power.

Top:

==============================================================  =====  =======  =====
unit                                                            cells    total      %
==============================================================  =====  =======  =====
distributor                                                       624    2.649    1.1
sequencer                                                         108    0.270    0.1
collector                                                         776    1.749    0.7
regfile                                                           108    0.134    0.1
mbist                                                             110    0.276    0.1
clocking (clock mux, divider, AXI clock gate, reset syncs)         12    0.039    0.0
spine registers and top glue (``slice_reset_n_q``, ECO cells)      9    0.005    0.0
clock tree                                                        222    5.646    2.4
slice 0 .. slice 3 (each, from the slice level)                 1 each  55.630   23.6 each
no unit: layout-stage buffers and diodes (wireN 1,759 ...)       2848    2.070    0.9
no unit: synthesis name ``_N_``                                   761    0.032    0.0
no unit: physical cells                                         84994    0.000    0.0
total                                                           90576  235.389  100.0
==============================================================  =====  =======  =====

The spine's registers sit inside the units:

* distributor: input register 1.121 mW, drop registers (``gen_lane``) 1.504 mW.
* collector: pickup registers (``gen_lane``) 0.866 mW, output register 0.873 mW.

The top's cells that map to no unit come to 2.102 mW (0.9%). They are mostly the spine's ``wireN`` repeaters.

SRAM macros per macro and per access; the plan's 25.4 mW
---------------------------------------------------------

Sign-off's activity:

* Port A reads: A_REN is tied high.
* Port B writes: B_WEN is tied high.
* Both enables A_MEN and B_MEN are high 0.928522 of the workload. That is 23,039 of 24,813 cycles: 15/16 of the
  24,576 streaming cycles, with no access in the other 237 cycles (reset, fill and drain).

OpenSTA charges the Liberty's clock-pin energy for each ``when`` state. It takes that state's probability from the
pins' duties, treated as independent. A per-pin model of that in the driver reproduces each macro's internal power
to 0.000%.

================  ===========  ============  ========  =========  =======  ========  =========
macro             reads/cycle  writes/cycle  internal  switching  leak uW  total mW  pJ/access
================  ===========  ============  ========  =========  =======  ========  =========
u_acc_i/u_macro       0.92852       0.92852     8.615      0.008    0.319     8.624      40.31
u_acc_q/u_macro       0.92852       0.92852     8.615      0.008    0.319     8.623      40.30
u_ref/u_macro         0.92852       0.92852     8.624      0.015    0.319     8.640      40.38
================  ===========  ============  ========  =========  =======  ========  =========

The plan's estimate against sign-off, for one slice (mW):

==========================================================================  ========
step                                                                        mW
==========================================================================  ========
plan: 3 x (36.0 + 42.3) pJ x 15/16 x 115.2 MHz                               25.3692
Liberty's energies unrounded (36.0099 and 42.3165 pJ)                        +0.0086
clock 115.2070 MHz (8.68 ns), not 115.2                                      +0.0015
access rate 0.92852 of the workload's cycles, not 0.9375                     -0.2430
BIST-port clock pins: BIST_CLK runs with the core clock; with BIST_MEN low
and the BIST port's REN (A) and WEN (B) tied high, Liberty charges 0.3230
and 0.5389 pJ a cycle                                                        +0.2979
functional clock pins with the memory disabled (1/16 of cycles)              +0.0213
functional inputs: address, write data, byte mask, enables                   +0.3982
switching power on the DOUT loads                                            +0.0316
leakage (0.319 uW a macro)                                                   +0.0010
sign-off's macro power                                                       25.8862
==========================================================================  ========

**Result.** The plan's 25.4 mW (25.369 unrounded) is 0.486 mW (1.9%) below sign-off's 25.886 mW, or 0.517 mW
(2.0%) below against the unrounded figure. Per access, sign-off's figure is 40.33 pJ against the plan's mean of
39.15 pJ for a read and a write.

**Why.** The plan counts only the access energy, and it assumes 15/16 enables over the whole run. Three things
differ:

* The workload's 1% of idle cycles lowers the access power by 0.243 mW.
* Pin power that the plan leaves out raises it by 0.75 mW in all:

  * the functional port's address, data and mask pins: 0.398 mW
  * the idle BIST port's clock pins: 0.298 mW
  * DOUT switching: 0.032 mW
  * clock pins with the memory disabled: 0.021 mW

* Leakage is negligible.

For the derivative, the BIST-port clock pins and the address, data and mask pin power are per-macro and
per-pin-toggle costs. The single-port banks' Liberty will charge them in their own way, so the "after" figure needs
its own run on that Liberty.

Failing on bad input
--------------------

Each run below used a scratch copy of the slice's sign-off folder made of symlinks to the real files, with one
thing broken (``/tmp/pb_bad_*``):

::

  typical SPEF removed:                    rc=2  FAIL: missing input file (spef): /tmp/pb_bad_missing/parasitics/typ_1p20V_25C.spef
  sign-off power_mw raised 2%:             rc=4  FAIL: the total 55.6298 mW differs from sign-off's 56.7424 mW by -1.961%, more than 1%
  a broken line in sign-off's instances:   rc=3  FAIL: /tmp/pb_bad_line/power/instances.tsv:101: unparsed line '_99999_ sg13g2_inv_1 broken'

Not checked
-----------

* The activity was not regenerated. No ``signoff run --only power`` was run, because the sign-off folders were
  complete. The figures are those of sign-off's 25 Dec runs of the release 1.1 levels. Sign-off's activity comes
  from a zero-delay simulation, so glitch power is left out (sign-off's note). How sign-off combines the four slice
  instances of the top bench into the one slice activity file was not examined.
* Only the typical corner and the ``func`` mode were run. There is no IR, no other corner and no other workload.
* Per-unit figures cover only named cells. 18.6% of the slice's power (the flattened ``_N_`` logic and the
  layout-stage buffers) maps to no unit and was not attributed, for example by fan-out cone.
* The SRAM per-pin split is a model of OpenSTA's formula (when-state probabilities from independent duties). It
  matches OpenSTA's totals, but whether that independence matches the real correlation of MEN, WEN and REN was not
  checked. For these macros WEN and REN are constant, so it does not change the access terms. The Liberty energies
  themselves were taken as given.
* The plan's 15/16 rate was compared only with this workload, which has 237 non-streaming cycles out of 24,813.
