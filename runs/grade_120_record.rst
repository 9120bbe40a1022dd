120 MHz grade: run of record
============================

Release 1.2 is the 120 MHz grade of release 1.1, signed off in the run of
record of commit 52da2c3: one ``make signoff THREADS=4`` in a clean clone
with an empty build folder and an empty HOME. It built and signed off all
six levels (release 1.0, the release 1.1 ECO levels and the grade) with the
release bars, ran the own checks on releases 1.0, 1.1 and the grade and
wrote the hand-off views of all three. It ran 6,219 s (104 minutes), the
checkout did not change while it ran, and make ended with success::

    SIGNOFF PASS mce_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mce_slice_120mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mce_slice_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mce_top_120mhz: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mce_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mce_top_eco1: 32 passed; not applicable: rebuilt, faults
    strict_antenna: PASS, no marker in build/mce_top_120mhz/final.gds
    handoff_parent_timing: PASS, no port kinder in the parent than 0.005 ns or its class allowance against sign-off and flat timing
    make exit 0

The final DEF of releases 1.0 and 1.1, all four levels, equal those of the
run of record of 672f32e byte for byte. The grade's final DEF and slice
views equal those of slice run 4 and top run 4 (``grade_120_capacitance.rst``,
``grade_120_antenna_margin.rst``), and its sign-off netlists and SPEF equal
theirs but for the SPEF's date line, so the gate-level runs below, made on
run 4's sign-off outputs, hold for this run. Every figure in this section is
from this run unless it names another.

What changed from 672f32e
-------------------------

The grade's stages take sign-off's capacitance scale (1.12 at slow, 0.88 at
fast) in every estimate and extraction, the slice keeps a 10% antenna
margin, and the slice views carry the 5% derates in their check arcs and
sign-off's scale. The top's views of every release carry the derates and
sign-off's input transitions, the parent check judges the sign of each
difference against sign-off and flat timing at 5 ps, and every hand-off
folder holds sign-off's effective SDC and reads no file outside itself. The
timing ECO check reads the SPEF ahead of the SDC. The RTL and the
constraints did not change.

Slack before and after
----------------------

Sign-off of the grade at 672f32e against this run, by mode and corner, in
ns. ``output_`` rows are the checks at output ports.

Slice:

============  =====  ======  =======  =======
check         mode   corner  672f32e  52da2c3
============  =====  ======  =======  =======
hold          func   fast    +0.084   +0.065
hold          func   slow    +0.297   +0.321
hold          func   typ     +0.164   +0.163
output_hold   func   fast    +0.097   +0.088
output_hold   func   slow    +0.471   +0.373
output_hold   func   typ     +0.233   +0.196
output_setup  func   fast    +3.682   +3.676
output_setup  func   slow    +3.022   +3.039
output_setup  func   typ     +3.438   +3.450
setup         func   fast    +3.360   +3.441
setup         func   slow    +0.279   +0.442
setup         func   typ     +2.972   +3.088
hold          mbist  fast    +0.084   +0.065
hold          mbist  slow    +0.297   +0.321
hold          mbist  typ     +0.164   +0.163
output_hold   mbist  fast    +0.097   +0.088
output_hold   mbist  slow    +0.471   +0.373
output_hold   mbist  typ     +0.233   +0.196
output_setup  mbist  fast    +3.682   +3.676
output_setup  mbist  slow    +3.022   +3.039
output_setup  mbist  typ     +3.438   +3.450
setup         mbist  fast    +3.360   +3.441
setup         mbist  slow    +0.279   +0.442
setup         mbist  typ     +2.972   +3.088
hold          shift  fast    +0.084   +0.065
hold          shift  slow    +0.297   +0.321
hold          shift  typ     +0.164   +0.163
output_hold   shift  fast    +0.097   +0.088
output_hold   shift  slow    +0.471   +0.373
output_hold   shift  typ     +0.233   +0.196
output_setup  shift  fast    +24.349  +24.343
output_setup  shift  slow    +23.689  +23.706
output_setup  shift  typ     +24.105  +24.117
setup         shift  fast    +22.162  +21.839
setup         shift  slow    +18.212  +17.482
setup         shift  typ     +20.695  +20.205
============  =====  ======  =======  =======

Top:

============  =====  ======  =======  =======
check         mode   corner  672f32e  52da2c3
============  =====  ======  =======  =======
hold          func   fast    +0.091   +0.083
hold          func   slow    +0.318   +0.309
hold          func   typ     +0.179   +0.173
output_hold   func   fast    +0.168   +0.185
output_hold   func   slow    +0.517   +0.573
output_hold   func   typ     +0.293   +0.323
output_setup  func   fast    +2.475   +2.678
output_setup  func   slow    +0.273   +0.647
output_setup  func   typ     +1.687   +1.946
setup         func   fast    +2.413   +2.518
setup         func   slow    +0.174   +0.395
setup         func   typ     +1.612   +1.782
hold          mbist  fast    +0.091   +0.083
hold          mbist  slow    +0.318   +0.309
hold          mbist  typ     +0.179   +0.173
output_hold   mbist  fast    +0.168   +0.185
output_hold   mbist  slow    +0.517   +0.573
output_hold   mbist  typ     +0.293   +0.323
output_setup  mbist  fast    +2.475   +2.678
output_setup  mbist  slow    +0.273   +0.647
output_setup  mbist  typ     +1.687   +1.946
setup         mbist  fast    +2.413   +2.518
setup         mbist  slow    +0.174   +0.395
setup         mbist  typ     +1.612   +1.782
hold          shift  fast    +0.091   +0.083
hold          shift  slow    +0.318   +0.309
hold          shift  typ     +0.179   +0.173
output_hold   shift  fast    +0.058   +0.057
output_hold   shift  slow    +0.150   +0.138
output_hold   shift  typ     +0.109   +0.104
output_setup  shift  fast    +4.615   +4.615
output_setup  shift  slow    +4.502   +4.512
output_setup  shift  typ     +4.539   +4.542
setup         shift  fast    +5.407   +5.511
setup         shift  slow    +0.443   +0.871
setup         shift  typ     +3.662   +3.868
============  =====  ======  =======  =======

Flat, both levels, extracted (``make checks-120mhz``):

======  ======  =====  =======  =======
mode    corner  check  672f32e  52da2c3
======  ======  =====  =======  =======
func    slow    setup  +0.010   +0.442
func    slow    hold   +0.297   +0.309
func    fast    setup  +2.372   +2.551
func    fast    hold   +0.084   +0.083
shift   slow    setup  +0.443   +0.871
shift   slow    hold   +0.150   +0.138
shift   fast    setup  +4.615   +4.616
shift   fast    hold   +0.058   +0.057
mbist   slow    setup  +0.010   +0.442
mbist   slow    hold   +0.297   +0.309
mbist   fast    setup  +2.372   +2.551
mbist   fast    hold   +0.084   +0.083
======  ======  =====  =======  =======

The slice's worst setup is now inside the slice
(``u_ref/read_data[25]`` to ``u_corr.real_high_q[24]``, +0.442 ns), and so
is the flat worst. The top's worst setup is still ``scan_in[0]`` into
``u_slice0`` (+0.395 ns), now read through the derated slice view, which
flat timing reads at +0.443 ns. The top's worst hold is ``axi_clk_out`` in
shift at fast (+0.057 ns); the slice's is ``bist_addr[7]`` at fast
(+0.065 ns). The top's timing ECO stage read +0.3953 ns in func and mbist
and +0.8711 ns in shift and repaired nothing.

Size, utilization and power
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 672f32e
     - 52da2c3
   * - slice placed cells
     - 34,061
     - 34,273
   * - slice cell area
     - 477,448 um2
     - 480,801 um2
   * - slice utilization
     - 52.7%
     - 52.9%
   * - top placed cells (own logic)
     - 9,880
     - 9,892
   * - top global route overflow before detailed routing
     - 231
     - 212
   * - power, workload: slice, top with four slices
     - 58.3 mW, 246.7 mW
     - 58.7 mW, 248.8 mW
   * - static IR drop: slice, top
     - 0.090%, 0.260%
     - 0.084%, 0.262%
   * - antenna diodes in the slice
     - 84
     - 88

Own checks
----------

Every own check passed on releases 1.0, 1.1 and the grade: flat timing, the
scan shift of 18 chains, the four-state reset, the IR split, the strict
antenna deck on each merged GDS (no marker), the layout checks, floorplan
equality, the slice budgets at four placements (smallest margin 0.017 ns,
func at fast), the parent check of each release's top views and the folder
check of each hand-off folder. The strict antenna row of ``signoff/pending``
goes with this run.

Gate level
----------

On run 4's sign-off netlists and SPEF (equal to this run's), with
back-annotated delays, at both corners (``make atspeed-120mhz`` with its
inputs copied to ``build/atspeed_120mhz_r4``). Every run passed with no
timing-check violation after the resets were released:

.. list-table::
   :header-rows: 1

   * - run
     - slow
     - fast
   * - ``mbist_fault``, ``+sram_fault=7``
     - PASS, 554 s
     - PASS, 564 s
   * - ``mbist_fault``, mask f7f
     - PASS, 561 s
     - PASS, 570 s
   * - shift of 18 chains at scan_clk 50 ns
     - PASS, 1,120 s
     - PASS, 1,116 s
   * - full ``mbist`` at 8.333 ns (MBIST 5,144 cycles)
     - BENCH PASS, 7,836 s
     - BENCH PASS, 7,529 s

What is open
------------

The views are not held to a few ps everywhere. The slice views take no
transition at the slice's pins, so through a slice view the top's sign-off
is up to 0.195 ns kinder than flat timing at slow, and a parent of the top
is 0.103 ns kinder on the scan ports; each output arc of a view has one
delay, so the AXI4-Lite handshake outputs are 0.171 ns kinder on hold at
slow. Both stand in ``signoff/pending`` (``grade_120_view_trace.rst``).

Run of record of commit 672f32e (failed)
----------------------------------------

The first run of record of release 1.2 signed off all six levels but ended
with a failure, because the strict antenna deck marked one slice gate. It is
kept below as it was recorded.

Release 1.2 is the 120 MHz grade of release 1.1, signed off in the run of
record of commit 672f32e: one ``make signoff THREADS=4`` in a clean
clone with an empty build folder and an empty HOME, which built and signed
off all six levels (release 1.0, the release 1.1 ECO levels and the grade)
with the release bars and ran the own checks on releases 1.0, 1.1 and the
grade. It ran 6,342 s (106 minutes). Every level passed::

    SIGNOFF PASS mce_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mce_slice_120mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mce_slice_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mce_top_120mhz: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mce_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS mce_top_eco1: 32 passed; not applicable: rebuilt, faults

Every own check passed on releases 1.0, 1.1 and the grade but one: the
strict antenna deck on the grade's merged GDS marks one gate of the slice
at a ratio of 200.2 against 200 (section The strict antenna deck), so the
make run ended with a failure status. Release 1.0's and the grade's final
DEF, the grade's slice views and the grade's sign-off netlists equal those
of release 1.1's run of record and of the closure runs, byte for byte; the
sign-off parasitics equal the closure runs' but for their date line.

Every figure below is from that run unless it names another. The grade's
layouts equal those of the closure runs (slice run 2 and top run 2,
``grade_120_closure.rst``) byte for byte, so the gate-level runs made on the
closure runs' netlists hold for the run of record.

Slack before and after
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's sign-off against the grade's, by mode and corner, in ns.
``output_`` rows are the checks at output ports.

Slice:

============  =====  ======  =======  =======
check         mode   corner  1.1      1.2
============  =====  ======  =======  =======
hold          func   fast    +0.028   +0.084
hold          func   slow    +0.294   +0.297
hold          func   typ     +0.117   +0.164
output_hold   func   fast    +0.120   +0.097
output_hold   func   slow    +0.472   +0.471
output_hold   func   typ     +0.248   +0.233
output_setup  func   fast    +3.964   +3.682
output_setup  func   slow    +3.250   +3.022
output_setup  func   typ     +3.708   +3.438
setup         func   fast    +3.792   +3.360
setup         func   slow    +0.361   +0.279
setup         func   typ     +3.430   +2.972
hold          mbist  fast    +0.028   +0.084
hold          mbist  slow    +0.294   +0.297
hold          mbist  typ     +0.117   +0.164
output_hold   mbist  fast    +0.120   +0.097
output_hold   mbist  slow    +0.472   +0.471
output_hold   mbist  typ     +0.248   +0.233
output_setup  mbist  fast    +3.964   +3.682
output_setup  mbist  slow    +3.250   +3.022
output_setup  mbist  typ     +3.708   +3.438
setup         mbist  fast    +3.797   +3.360
setup         mbist  slow    +0.361   +0.279
setup         mbist  typ     +3.439   +2.972
hold          shift  fast    +0.028   +0.084
hold          shift  slow    +0.294   +0.297
hold          shift  typ     +0.117   +0.164
output_hold   shift  fast    +0.120   +0.097
output_hold   shift  slow    +0.472   +0.471
output_hold   shift  typ     +0.248   +0.233
output_setup  shift  fast    +24.329  +24.349
output_setup  shift  slow    +23.675  +23.689
output_setup  shift  typ     +24.089  +24.105
setup         shift  fast    +22.544  +22.162
setup         shift  slow    +18.792  +18.212
setup         shift  typ     +21.180  +20.695
============  =====  ======  =======  =======

Top:

============  =====  ======  ======  ======
check         mode   corner  1.1     1.2
============  =====  ======  ======  ======
hold          func   fast    +0.100  +0.091
hold          func   slow    +0.351  +0.318
hold          func   typ     +0.196  +0.179
output_hold   func   fast    +0.174  +0.168
output_hold   func   slow    +0.519  +0.517
output_hold   func   typ     +0.300  +0.293
output_setup  func   fast    +2.666  +2.475
output_setup  func   slow    +0.453  +0.273
output_setup  func   typ     +1.861  +1.687
setup         func   fast    +2.555  +2.413
setup         func   slow    +0.221  +0.174
setup         func   typ     +1.741  +1.612
hold          mbist  fast    +0.100  +0.091
hold          mbist  slow    +0.351  +0.318
hold          mbist  typ     +0.196  +0.179
output_hold   mbist  fast    +0.174  +0.168
output_hold   mbist  slow    +0.519  +0.517
output_hold   mbist  typ     +0.300  +0.293
output_setup  mbist  fast    +2.666  +2.475
output_setup  mbist  slow    +0.453  +0.273
output_setup  mbist  typ     +1.861  +1.687
setup         mbist  fast    +2.555  +2.413
setup         mbist  slow    +0.221  +0.174
setup         mbist  typ     +1.741  +1.612
hold          shift  fast    +0.100  +0.091
hold          shift  slow    +0.351  +0.318
hold          shift  typ     +0.196  +0.179
output_hold   shift  fast    +0.033  +0.058
output_hold   shift  slow    +0.109  +0.150
output_hold   shift  typ     +0.074  +0.109
output_setup  shift  fast    +4.641  +4.615
output_setup  shift  slow    +4.549  +4.502
output_setup  shift  typ     +4.577  +4.539
setup         shift  fast    +5.725  +5.407
setup         shift  slow    +0.656  +0.443
setup         shift  typ     +3.935  +3.662
============  =====  ======  ======  ======

Flat, both levels' sign-off netlists and parasitics linked, timed by
``make check-flat-timing`` as corrected in ``grade_120_trace.rst`` (release
1.1's figures from that record's rerun):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup 1.1
     - setup 1.2
     - hold 1.1
     - hold 1.2
   * - func, mbist
     - slow
     - +0.111
     - +0.010
     - +0.351
     - +0.297
   * - func, mbist
     - fast
     - +2.555
     - +2.372
     - +0.072
     - +0.084
   * - shift
     - slow
     - +0.656
     - +0.443
     - +0.109
     - +0.150
   * - shift
     - fast
     - +4.641
     - +4.615
     - +0.033
     - +0.058

The flat worst at func, slow is ``scan_in[0]`` into the head of a slice's
scan chain (``u_slice0/in_data_q[2]``, SCD), +0.010 ns. An earlier reading
of this record named a slice's reset recovery from the top's
``slice_reset_n_q`` register, which the same report lists at +1.0315 ns
(``grade_120_reset_trace.rst``). The slice alone reads +0.357 ns on its
input ports at that corner with its 4.0 ns budget.

By path class
~~~~~~~~~~~~~

``scripts/path_classes.py`` on release 1.0's run of record and on the grade,
with the loss that the forecast (``grade_120_forecast.rst``) applied to each
class. Func and mbist give the same worst paths; shift setup is unchanged by
the period except for the reset bound.

.. list-table:: Slack by path class, setup at the slow corner and hold at the fast corner (ns)
   :header-rows: 1

   * - level
     - class
     - mode
     - check
     - release 1.0
     - loss
     - forecast
     - release 1.2
   * - top
     - axi_in
     - func
     - setup
     - +2.398
     - 0.694
     - +1.704
     - +0.988
   * - top
     - axi_out
     - func
     - setup
     - +6.633
     - 0.694
     - +5.939
     - +5.649
   * - top
     - axi_reg
     - func
     - setup
     - +12.525
     - 0.694
     - +11.831
     - +11.497
   * - top
     - axi_to_core
     - func
     - setup
     - +6.275
     - 0.347
     - +5.928
     - +5.712
   * - top
     - bist_from_slice
     - func
     - setup
     - +4.575
     - 0.347
     - +4.228
     - +4.857
   * - top
     - bist_to_slice
     - func
     - setup
     - +5.333
     - 0.347
     - +4.986
     - +4.871
   * - top
     - core_reg
     - func
     - setup
     - +0.523
     - 0.347
     - +0.176
     - +0.325
   * - top
     - core_to_axi
     - func
     - setup
     - +1.942
     - 0.347
     - +1.595
     - +0.717
   * - top
     - from_slice
     - func
     - setup
     - +5.208
     - 0.347
     - +4.861
     - +4.783
   * - top
     - reset
     - func
     - setup
     - +5.893
     - 0.347
     - +5.546
     - +5.613
   * - top
     - scan_in
     - func
     - setup
     - +0.221
     - 0.173
     - +0.047
     - +0.174
   * - top
     - scan_out
     - func
     - setup
     - +0.453
     - 0.173
     - +0.280
     - +0.273
   * - top
     - stream_in
     - func
     - setup
     - +2.913
     - 0.347
     - +2.566
     - +2.655
   * - top
     - stream_out
     - func
     - setup
     - +2.670
     - 0.347
     - +2.323
     - +2.351
   * - top
     - to_slice
     - func
     - setup
     - +1.922
     - 0.347
     - +1.575
     - +1.474
   * - top
     - reset
     - shift
     - setup
     - +0.657
     - 0.347
     - +0.310
     - +0.443
   * - top
     - axi_reg
     - func
     - hold
     - +0.199
     - 0.000
     - +0.199
     - +0.208
   * - top
     - core_reg
     - func
     - hold
     - +0.100
     - 0.000
     - +0.100
     - +0.091
   * - top
     - scan_in
     - func
     - hold
     - +0.161
     - 0.000
     - +0.161
     - +0.182
   * - top
     - stream_out
     - func
     - hold
     - +0.174
     - 0.000
     - +0.174
     - +0.168
   * - top
     - shift_out
     - shift
     - hold
     - +0.033
     - 0.000
     - +0.033
     - +0.058
   * - slice
     - in_port
     - func
     - setup
     - +0.467
     - 0.347
     - +0.120
     - +0.357
   * - slice
     - out_port
     - func
     - setup
     - +3.250
     - 0.347
     - +2.903
     - +3.022
   * - slice
     - reg
     - func
     - setup
     - +0.443
     - 0.347
     - +0.096
     - +0.289
   * - slice
     - rotator
     - func
     - setup
     - +0.360
     - 0.347
     - +0.013
     - +0.279
   * - slice
     - sram_in
     - func
     - setup
     - +5.266
     - 0.347
     - +4.919
     - +5.094
   * - slice
     - sram_read
     - func
     - setup
     - +2.197
     - 0.347
     - +1.850
     - +1.904
   * - slice
     - in_port
     - func
     - hold
     - +0.028
     - 0.000
     - +0.028
     - +0.215
   * - slice
     - out_port
     - func
     - hold
     - +0.120
     - 0.000
     - +0.120
     - +0.097
   * - slice
     - reg
     - func
     - hold
     - +0.078
     - 0.000
     - +0.078
     - +0.084
   * - slice
     - rotator
     - func
     - hold
     - +0.128
     - 0.000
     - +0.128
     - +0.143
   * - slice
     - sram_in
     - func
     - hold
     - +0.252
     - 0.000
     - +0.252
     - +0.270
   * - slice
     - sram_read
     - func
     - hold
     - +1.587
     - 0.000
     - +1.587
     - +1.598

Every class is positive. The slice's rotator came out at +0.279 ns against a
forecast of +0.013 ns, because synthesis and placement ran against 8.333 ns.
The top's scan inputs into the slices came out at +0.174 ns against +0.047
ns. Two classes fell below their forecast by more than the period's step:
the AXI4-Lite inputs (+0.988 ns against +1.704 ns) and core_clk to axi_clk
(+0.717 ns against +1.595 ns), both on a new placement of the register
file, with margin left.

Size, utilization and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - slice synthesized cells (sign-off)
     - 32,235
     - 32,235
   * - slice placed cells
     - 32,890
     - 34,061
   * - slice cell area
     - 467,106 um2
     - 477,448 um2
   * - slice utilization (cells and macros over the core)
     - 52.2%
     - 52.7%
   * - top cell area (own logic)
     - 143,524 um2
     - 144,248 um2
   * - power, workload, typical corner: slice
     - 55.6 mW
     - 58.3 mW
   * - power: top with four slices
     - 235.4 mW
     - 246.7 mW
   * - static IR drop: slice, top
     - 0.099%, 0.248%
     - 0.090%, 0.260%

The top's power rose by 4.8% against the 4.2% of the clock, and its drop by
5%, so the grid of release 1.0 serves the grade with a sum of 0.350% against
3%.

Own checks on the grade
~~~~~~~~~~~~~~~~~~~~~~~

``make checks-120mhz`` and ``make strict-antenna-120mhz`` on the grade's
layouts, and the hand-off checks of ``make views-120mhz``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, three modes, slow and fast, extracted
     - PASS, setup +0.010 ns, hold +0.058 ns (table above)
   * - scan shift of every chain (netlists, zero delay)
     - PASS, 18 chains, 10,954 of 10,954 scan flops, longest 631
   * - four-state reset, RTL and netlists
     - PASS, 80 samples of 10 control outputs, 0 unknown
   * - IR split
     - PASS, slice 0.090% and top 0.260%, 0.350% against 3.00%
   * - strict antenna deck on the merged GDS
     - FAIL, 12 markers on one gate of the slice, cumulative ratio 200.2 against 200 (below)
   * - channel between slices
     - PASS, 39.84 um both, no logic cell in them
   * - TopMetal2 spacing
     - PASS, 0 places under 5 um beside lines over 5 um wide
   * - slice utilization and chains
     - PASS, 52.7% in the 50% to 54% window, 4 chains, longest 631
   * - outline, pins, pin order and macro placement against release 1.0
     - PASS, slice 126 pins and 3 SRAMs with its LEF, top 468 pins and 4 slices
   * - slice port budgets at the four placements, every mode and corner
     - PASS, smallest margin 0.002 ns (slow) against budgets unchanged in ns
   * - the top's LEF and Liberty in a parent, against the top's sign-off
     - PASS, largest difference +0.313 ns (slow) within 0.35 ns

Gate level
~~~~~~~~~~

``make atspeed-120mhz`` on the grade's final netlists with SDF from the
sign-off parasitics, one corner a session, with the release 1.1 bench and
cases (``+period_ns=8.333`` for MBIST, scan_clk at 50 ns for shift). The
runs were started on the closure runs' sign-off netlists and parasitics,
copied aside so that later sign-off runs could not empty them, as soon as
they existed; the run of record's are the same files (see above).

.. list-table::
   :header-rows: 1

   * - run
     - slow_1p08V_125C
     - fast_1p32V_m40C
   * - ``mbist_fault +sram_fault=7``
     - BENCH PASS, 554 s, 0 violations after reset
     - BENCH PASS, 557 s, 0 violations after reset
   * - ``mbist_fault +sram_fault_mask=f7f``
     - BENCH PASS, 551 s, 0 violations after reset
     - BENCH PASS, 553 s, 0 violations after reset
   * - ``mbist`` (three MBIST runs around two tiles)
     - BENCH PASS, 9,038 s, MBIST 5,144 cycles, 0 violations after reset
     - BENCH PASS, 8,806 s, MBIST 5,144 cycles, 0 violations after reset
   * - scan shift, 18 chains, 1,390 cycles at 50 ns
     - PASS, 1,345 s, 0 violations
     - PASS, 1,319 s, 0 violations

The checkers watched 10,954 flops, 153 clock gates and 12 macros. In the
MBIST runs at the slow corner 181 checks fired before the resets were
released, while the registers still held X, and none after; the checkers
count only what follows the release.

The strict antenna deck
~~~~~~~~~~~~~~~~~~~~~~~

The kit's antenna deck, made stricter as the project's check makes it
(``scripts/strict_antenna.py``), marks one gate of the grade's slice in the
merged top, once in the slice cell, on six layers and two polygons::

    strict_antenna: Ant.b_Metal2 at polygon: (156.54,546.79;156.54,547.34;156.67,547.34;156.67,546.79), ratio 200.2
    strict_antenna: FAIL 12 markers under Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2

The polygons are the gate of ``place14328`` (buf_1, input A) on net
``align_data_q[0][88]``, in slice coordinates. OpenROAD's checker, which the
flow and sign-off use, reads 199.48 on Metal2 for that gate and passes it.
The top's antenna ECO gives a diode to every gate within 10% of the limit for
this reason, but the slice flow has no such margin, and adding it to the
slice stages would change release 1.0's slice. Releases 1.0 and 1.1 pass the
same check. The gate is 0.1% over, and it stands as a miss of the grade.

A trial after the run of record showed the fix. The same deck on the
grade's slice GDS alone gives the same 12 markers. In a scratch copy of the
slice's hold ECO database, the slew and antenna stage was given that gate
as a fault besides its own slew fault: it placed one diode beside the
input, routed clean and listed nothing on its second extraction, and the
streamed GDS passed the strict deck with no marker. The trial was not
signed off. A stage that runs the strict deck on the slice's GDS and gives a
diode to each marked gate would leave release 1.0's slice unchanged, since
release 1.0's merged top passes that deck; it needs a new slice, top and run
of record.

What was not run or did not pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The strict antenna check fails on the grade (above), so ``make signoff``
  ended with a failure status, and release 1.2 is not declared.

* ``make release`` was not run as a separate step. ``make signoff`` ran
  every level's sign-off with the release bars, so each verdict above is
  also the release verdict on the same layouts.
* The slice's Liberty view reads the scan inputs' setup 0.110 ns better at
  the slow corner than the slice's netlist does (``grade_120_trace.rst``).
  The flat check, which times the netlist, passes at +0.010 ns, on another
  path. The cause inside ``write_timing_model`` was not found.
* The smallest margins of the grade are small: +0.010 ns flat, and
  +0.002 ns for one slice pin against its budget in the placement check.
* The path classes were timed at the slow and fast corners only.
* The at-speed runs use Icarus Verilog, which does not execute the cell
  models' timing checks; the project's checkers stand in for them with the
  SDF's limits.
* Release 1.0's at-speed runs were not repeated.
