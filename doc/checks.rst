Own sign-off checks
===================

The sign-off command judges the slice and the top each on its own. Five
short scripts cover the rest: flat timing across both levels, a scan shift
through every chain, a four-state simulation of the resets, the split of
the static IR-drop limit between the levels, and a strict antenna check of
the top's layout. They read the final layouts as the sign-off run of each
level exports and extracts them, or the top's GDS, and ``make check-own``
runs all five. A check that cannot run fails, whether a file is
missing, a tool stops or times out, or a report cannot be read.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
   * - ``check-flat-timing``
     - ``scripts/flat_timing.py``, ``scripts/flat_timing.tcl``
     - final netlists and SPEF of both levels, the ``effective.sdc`` of the
       top's sign-off by mode and corner
   * - ``check-scan-shift``
     - ``scripts/scan_shift_sim.py``
     - final netlists of both levels
   * - ``check-four-state``
     - ``scripts/four_state_reset.py``, ``tb/fourstate/four_state_tb.sv``
     - RTL of the top, final netlists of both levels
   * - ``check-ir-split``
     - ``scripts/ir_split.py``
     - ``report.json`` of both sign-off runs
   * - ``check-strict-antenna``
     - ``scripts/strict_antenna.py``
     - the top's GDS (``CHECK_TOP_GDS``, default ``build/mce_top/final.gds``)
   * - ``check-own``
     - all of the above
     -

The inputs are set by make variables. Each defaults to the sign-off folder
of its level under ``build/signoff``.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``CHECK_SLICE_SIGNOFF``
     - ``build/signoff/mce_slice``
   * - ``CHECK_TOP_SIGNOFF``
     - ``build/signoff/mce_top``
   * - ``CHECK_SLICE_NETLIST``
     - ``$(CHECK_SLICE_SIGNOFF)/layout/final.v``
   * - ``CHECK_TOP_NETLIST``
     - ``$(CHECK_TOP_SIGNOFF)/layout/final.v``

Output goes to ``build/checks``. ``check-own`` runs every check even after
one has failed, and fails if any did.

Flat timing
-----------

The top netlist is linked with the slice netlist as the module of
``u_slice0`` to ``u_slice3``, so that every path between the levels is timed
through real cells. The top's SPEF is read once and the slice's SPEF once for
each instance (``read_spef -path``). Every driver that has a load must then
carry parasitics, and no driver may be partially annotated. Unused input
ports and unused SRAM outputs drive nothing and are left out.

The standard cells are timed with the ORFS platform's Liberty and the SRAM
with the kit's, the files that every sign-off session reads, because the
kit's own standard-cell views are a later revision whose input capacitance
ranges make the slice's long paths about 0.3 ns slower. The constraints of
each mode and corner are the ``effective.sdc`` that the top's sign-off
wrote. Every port budget there counts from the register that sign-off chose
near the mean clock arrival of the top's own registers, where the mode's SDC
would take the mean over the slice registers and SRAM clock pins as well.
The slice's own SDC is not read, because its port budgets are internal nets
here and it holds no exception of its own.

Each of the three modes (func, shift, mbist) is timed at the slow corner
(1.08 V, 125 C) and at the fast corner (1.32 V, -40 C, with the SRAM's
-55 C view), one corner and one mode to an sta session. Setup and hold are
both checked at both corners. Every session writes the worst slack, the
total negative slack and the count of failing endpoints for setup and hold,
and the ten worst paths of each path group. After the summary it writes the
worst setup and hold slack of the paths from each input and to each output
of the top (``MODE_CORNER_ports.tsv``), which the parent check of the
hand-off views compares with its own. The typical corner can be asked for
(``--corners``), and the hand-off rules time func there.

The check fails on any negative slack, on a missing netlist, SPEF, Liberty
or SDC, on a loaded driver without parasitics or with only part of them, on a session that stops or runs
past an hour, and on a summary that lacks a check or holds a line that
cannot be read. It also fails on an ``effective.sdc`` that is not a
``write_sdc`` output of ``mce_top``, that the sign-off session in its folder
did not write for the same mode and corner, whose clocks and case settings
differ from the mode's SDC, whose core period is not ``MCE_CORE_PERIOD``, or
that gives any warning when it is read, such as an object that the flat
design lacks.

Note that in mbist mode the SDC holds only the controller's enable register
at 1. Constants do not cross the registers of the BIST bus, so the collars'
functional and BIST inputs are both timed, which is more than the slice's
own mbist mode times.

The option ``--estimate`` reads no parasitics, keeps the clocks ideal and
reads the mode's SDC. It serves databases from before the clock tree, and
make never uses it.

Scan shift
----------

The script first traces the chains in the netlists. From each bit of the
top's ``scan_in`` it follows the net through buffers, inverters and lockup
latches to the ``SCD`` pin of the next scan flop, and from that flop's ``Q``
onward. At a slice's ``scan_in`` pin it continues inside the slice netlist
and comes back out at the slice's ``scan_out``. A chain must reach one of the
top's ``scan_out`` bits. Pin directions and buffer functions come from the
kit's Liberty. The trace fails where a net leads to no continuation or to
more than one, where a flop is passed twice, where two chains end on one
output, where a chain holds no flop or more than the specification's 1,000,
and where a scan flop of either level is on no chain.

The netlists are then simulated in Verilator, with cell models that Yosys
writes from the kit's Liberty. ``read_liberty`` leaves the clock gates out,
so the script adds models of ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1``.
``test_mode`` and ``scan_en`` are held at 1, ``core_rst_n`` and
``axi_aresetn`` are held high at their pins, and ``scan_clk`` runs at 20 MHz.
All 18 chains shift at once. An alternating pattern is shifted in first,
then a pseudo-random one (seed 1), each for the longest chain plus 64
cycles. Every bit that leaves a chain is compared with the bit that entered
it as many cycles earlier as the chain has flops, inverted where the trace
counted an odd number of inverters.

The alternating pattern toggles the register that drives each slice's reset
in function. Because the reset bypass sits after that register, the slices'
flops must keep their data during shift, which is the cover of the
corresponding finding in the design review.

The check fails on any trace fault, a cell without a model, a failed build
or run, an output file that is missing or short, and any bit read back
wrong.

Four-state reset
----------------

Icarus simulates the top from power-up with every input at a known value.
The RTL is simulated with the kit's Verilog models of the cells that it
instantiates, and the final netlists with the kit's Verilog models of all
cells. The SRAM is the project's macro model in both.

``core_rst_n`` is low from the start. ``axi_aresetn`` is high for four
core_clk cycles and then low, which gives the clock divider a known phase
(Gauze-MCE specification, section Clocks). Both stay low for 12 core_clk
cycles, longer than the specification's minimum of four axi_clk_out cycles,
and are released together. For 40 core_clk cycles after that, 1 ns after
every clock edge, these outputs are sampled: ``out_valid``, ``out_first``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``,
``s_axi_rvalid``, ``s_axi_bresp``, ``s_axi_rresp`` and ``axi_clk_out``.

The check fails on any X or Z in a sample, on fewer than 20 edges of
``axi_clk_out``, on a compile error, on a missing file, and on a run that
ends without the bench's verdict line. RTL assertions that fire on unknown
state before the synchronized reset arrives are counted and printed, and
not judged. Note that the kit's models have no delay on ``Q``, so values
behind a clock tree can race in Icarus. The check judges only unknown
values, which such a race does not create.

IR-drop split
-------------

The static drop of the two levels adds, so the specification's 3% a rail is
shared as 1.5% for the slice and 1.5% for the top. The script reads the
figure ``ir_drop_pct`` from the ``report.json`` of each level's sign-off run.
That figure is the level's worst supply net, so their sum bounds the drop on
every rail. Each level must be at most 1.5% and the sum at most 3%. The
check fails on a missing file, a missing or non-numeric figure, and a figure
over its share.

Strict antenna
--------------

The top protects the nets at the slice pins with diodes of its own, placed
before routing, and the slice abstract gives each pin's gate and diffusion
areas (see Antenna areas in the abstracts). The kit's antenna deck credits a diode to a gate wherever the two share
a net, even where they meet only on a higher metal, and then passes a gate
that is bare at the layer under test. The script writes a copy of the kit's
deck, at run time and into the output folder, in which a diode counts only
where it is joined to the gate at the layer being checked, and runs it in
KLayout on the whole merged layout. Every marker is listed with its rule,
its place and the largest cumulative ratio on its net.

The check fails on any marker, on a kit deck that does not hold the three
lines that the copy changes, on a missing layout, deck or KLayout, on a run
that stops or runs past 90 minutes, and on a report that cannot be read or
holds no cumulative-ratio rule.

Layout checks
-------------

Three more scripts hold the layouts to the floorplan. ``make signoff`` runs
them on the final databases through ``slice-final-checks`` and
``top-final-checks``.

.. list-table::
   :header-rows: 1

   * - script
     - rule
   * - ``scripts/check_floorplan.py``
     - slice utilization, standard cells and macros over the core, between
       50% and 54% against the target of 52%; four chains of at most 1,000
       flops, every scan flop on one, none ending on a synchronizer; at
       placement also the macro row, halos, pin edges and routing layers
   * - ``scripts/check_channel.py``
     - the channel between the slices at most 40 um wide and free of logic
   * - ``scripts/check_tm2_spacing.py``
     - 5 um between TopMetal2 shapes where one is wider than 5 um and they
       run side by side for more than 50 um (TM2.bR), straps and rings
       included

The runs that saw each of them fail on a bad input are recorded with slice
run 3 and top runs 1 and 2. No SDC of either level sets a slew limit on the
clock paths, so no separate clock-slew check runs. The sign-off command's
electrical check holds every pin, clock pins included, to its Liberty limit
in every mode and corner.

Floorplan equality
------------------

Release 1.2 must fit the chip floorplan of release 1.0. ``make
floorplan-120mhz`` runs ``scripts/compare_floorplan.py`` once a level, with
the final DEF of release 1.0 as the reference and that of release 1.2 as the
candidate, and for the slice also with both slice abstracts. It compares:

* the design name, the DEF units and the DIEAREA
* every pin's direction and use, and each of its ports' shapes, placement
  point, orientation and status
* the order of the pins along each side of the die, from their shapes
* the master, location, orientation and status of every instance of the
  macro masters named (the SRAM in the slice, ``mce_slice`` in the top)
* in the abstracts, the SIZE and ORIGIN and every pin's port shapes

The check fails on any difference, on a DEF or LEF statement that it cannot
read, on a missing file, on a macro master without an instance in the
reference, and when no macro master is given. ``--loose-pin-status`` turns a
pin that changed only between PLACED and FIXED into a note, and make does not
set it. In runs made while the check was written, release 1.1 against
release 1.0 passed at both levels, and the edited copies in section Failure
on bad inputs failed.

Slack by path class
-------------------

``scripts/path_classes.py`` reports the worst setup and hold slack of every
path class of one level's sign-off run, by mode and corner (slow and fast
unless told otherwise), at the period in ``MCE_CORE_PERIOD``. Make does not
run it. Each session reads the Liberty files that the sign-off session's own
``sta.tcl`` names, the run's ``final.odb`` and the corner's SPEF, sources the
level's SDC of the mode and times as sign-off does. The classes follow the
launch and capture clocks and the pins that start and end a path, and are
listed in ``runs/grade_120_forecast.rst``. Endpoints whose worst path fits
no class are reported as ``unclassified``. The table goes to
``path_classes.csv`` and ``path_classes.txt``, with the worst path of each
class as a report beside them.

Each session's worst setup and hold slack must equal the run's own within
1 ps. Where the run was timed at another period than ``MCE_CORE_PERIOD``,
read from its ``sta.tcl``, core_clk and reset bound, which must agree, a
second session at the run's own period is compared. The constraints are
read command by command, with ``write_sdc``'s continued lines joined, and
an unknown command or option fails. The script exits non-zero on that, on
a period that is not a number, on a missing ``sta.tcl``,
Liberty file, database or SPEF, on a sign-off script that times other
constraints, on a session that stops or runs past an hour, and on a table
that it cannot read.

Layout picture
--------------

``make picture-120mhz`` draws the merged GDS of the release 1.2 top with
``scripts/gds_picture.py`` into ``build/mce_top_120mhz/final_small.png``. It
loads the layout in KLayout and draws through every hierarchy level, so the
slices' cells and macros show, laying Activ, GatPoly, Metal2 to Metal5,
TopMetal1 and TopMetal2 over one another as tinted films. The SRAMs and the
slices are outlined. The picture is 1,600 pixels wide with 64 colours. The
script fails on a missing GDS, on a top or outline cell that the layout
lacks or does not place, on an empty window, and on a picture over 300 kB.

Repair stages after routing
---------------------------

Two stages follow routing. Each first checks the routed database, and when
it finds nothing to mend it copies that database on as its output, so a
layout without faults passes through them unchanged.

.. list-table::
   :header-rows: 1

   * - level and stage
     - checks
     - mends
   * - slice, ``flow/mce_slice/slew_eco.tcl``, after the hold ECO
     - gates over their antenna ratio (within 10% of it in release 1.2), and
       pins over their slew limit on a fresh extraction
     - upsizes the driver of each such pin in place (a buffer or inverter to
       ``_8``, or ``_8`` to ``_16``) and places an ``sg13g2_antennanp``
       beside each such gate
   * - top, ``flow/mce_top/timing_eco.tcl``, after the antenna ECO
     - setup in func, shift and mbist at the slow corner, on a fresh
       extraction with the capacitance scaled by 1.12
     - ``repair_timing`` with a setup margin of 0.05 ns

In release 1.2 the top stage reads the SPEF with the capacitance already
scaled, as every stage of that grade does, and is only the last guard. It
reads the SPEF ahead of the SDC, as sign-off does, because the port budgets
count from the register nearest the mean clock arrival, and on run 4 of the
grade's top its check equals sign-off's worst setup to the digit
(``runs/grade_120_capacitance.rst``).

The slice stage is needed because the hold ECO legalizes its buffers where
the rows leave room, which can put a long-wire buffer far from the point
that repair chose for it. The top stage is needed because sign-off times the
slow corner at 1.12 times the extracted capacitance, which the flow's own
extraction leaves out. Both stages move only the cells that they add or
resize, and route only their nets again. Each checks its result once more.

The slice stage fails on a fault left after the fix, on a slow pin whose
driver is not a buffer or an inverter or is already ``_16``, on an antenna
or slew report that it cannot read, and on unrouted nets. The top stage
fails on setup still missed in any mode, on routing violations or unrouted
nets after the repair, on a SPEF without a ``C_UNIT`` line, and on a mode
without a setup slack. Either fails on a session that stops.

Antenna areas in the abstracts
------------------------------

``write_abstract_lef`` leaves antenna data out, so a parent's router and
antenna check would see no gate behind a block's input. ``scripts/lef_antenna.py``
adds ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` to every signal pin of the
slice and top abstracts. Each figure is the sum over the cell and macro pins
that the block's own DEF connects to the port's net, taken from the kit's
cell LEF and the SRAM LEF. The metal inside the block
(``ANTENNAPARTIALMETALAREA``) is not given. The script fails on a LEF that
already holds antenna data, on a DEF section it cannot read, on a pin
without a net, and on a cell pin that no LEF describes.

At-speed gate-level runs
------------------------

The sign-off command's gate-level runs are zero-delay. ``make atspeed``
repeats the bench's ``mbist`` and ``mbist_fault`` runs at 8.68 ns, and the
scan shift of all 18 chains at a 50 ns scan_clk, on the complete final
netlist of both levels with delays back-annotated from the sign-off
extraction, at the slow and the fast corner. ``scripts/sdf_write.tcl``
writes one SDF a corner, each in a session of its own, and
``scripts/atspeed_sim.py`` runs Icarus Verilog with the kit's cell models
and ``tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist_timed.sv``, whose read data
follows the macro's clock-to-output delay at that corner.

Icarus parses the cell models' timing checks but does not execute them, so
``tb/gate/atspeed_checks.sv`` holds a checker for every flop and clock gate,
with the limits of its SDF entries, and the timed macro model checks its own
pins. With a negative hold, a change of D or SCD after the hold window has
closed and before the edge is allowed by the kit, but the cell models would
capture the new value, so it counts only where the flop selects that input
at the edge. ``make atspeed-checks-test`` (in CI) shows the checker flag a
change inside the window and a selected change after it, and pass an
unselected one. A run fails on a missing or incomplete SDF, a connection
without an INTERCONNECT entry, a timing-check violation after the resets
are released, a bench error, a missing verdict and on its time limit. The
run of record is described in ``runs/atspeed_1_record.rst``.

Icarus drops the cell models' ``ifnone`` paths that have an edge, and gives
no delay through a conditional path whose condition is false or unknown, so
in those input states a gate's output followed its input at once. The model
copy that ``scripts/atspeed_sim.py`` compiles therefore has one plain path
for each edge of every pin pair that had conditional paths (34 pairs in 17
cell types), and a compile that still reports a dropped path stops the run.
``make atspeed-paths-test`` (in CI) simulates each gate type with such
paths on its own and requires every output change to equal its SDF delay;
the copy of the release 1.0 runs fails it with 28 delays of zero
(``runs/atspeed_2_model_paths.rst``). The release 1.0 at-speed runs predate
this change. ``make atspeed-eco1`` runs the same set on the release 1.1
netlist with the patched bench and cases. ``make atspeed-120mhz`` runs it on
the release 1.2 netlists with the release 1.1 bench and cases, MBIST with
core_clk at 8.333 ns and the scan shift with scan_clk at 50 ns, at the slow
and the fast corner. ``make signoff`` does not run it.

Release 1.1
-----------

``make signoff`` runs the same checks on the release 1.1 layouts through
``make eco1-checks`` and ``make eco1-strict-antenna``, with the inputs taken
from the sign-off folders of ``mce_slice_eco1`` and ``mce_top_eco1`` and the
output in ``build/checks_eco1``; the four-state reset simulates the patched
RTL as well. The hand-off checks of release 1.1 run in ``make views``.

Two scripts of the ECO stages check their own premises and stop otherwise.
``scripts/eco1_plan.py`` evaluates the rewired zero test on 3,644 sums
against the new bound, and checks the top's three cells over all 2^27
input patterns of the read data registers' cones. ``eco/eco1/restore_list.py``
refuses to restore a wire whose default-width marks would change its
geometry, which is the case if a non-default rule's width differs from the
layer's default.

Release 1.2
-----------

``make signoff`` runs the checks on the release 1.2 layouts through ``make
checks-120mhz`` and ``make strict-antenna-120mhz``, with ``MCE_CORE_PERIOD``
at 8.333, the inputs taken from the sign-off folders of ``mce_slice_120mhz``
and ``mce_top_120mhz`` and the output in ``build/checks_120mhz``.
``checks-120mhz`` runs the flat timing, the scan shift, the IR-drop split,
the four-state reset on the release 1.1 RTL and the release 1.2 netlists,
the layout checks of both levels and the floorplan equality, each even
after another has failed. The flat timing reads the ``effective.sdc`` that
the top's sign-off wrote at 8.333 ns. The hand-off checks of release 1.2
run in ``make views``.

The grade's stages take three settings that releases 1.0 and 1.1 leave
unset, so that their layouts are built as before (``flow/grade_120mhz.mk``):
sign-off's capacitance scale by corner in every estimate and extraction
(``MCE_RC_SPREAD``), a 10% antenna margin in the slice (``SLICE_ANTENNA_MARGIN``)
and derated check arcs in the slice views (``MCE_VIEW_OCV``). The slice's
final stage fails on any gate within the margin of its antenna limit.

Release 1.3
-----------

Release 1.3 adds two checks on the grade, both run by ``make views``
through ``views-120mhz``. ``make check-transitions-120mhz``
(``scripts/slice_transitions.py`` with ``scripts/slice_transitions.tcl``)
reads the transition at every input pin of the four slices in the top's
sign-off, in each mode and at each corner, from the sign-off run's own
libraries, database, parasitics and effective constraints, and fails on any
pin outside the slice's transition budget
(``constraints/mce_slice/transitions_120mhz.csv``), on a budgeted pin that
was not measured and on a measured pin without a budget. The same script
with ``--write`` makes the budget (``make transition-budget-120mhz``). The
parent check of the hand-off views reads the grade's top views as a max and
min pair, compares the two files before timing them and fails a port class
that flat timing checks and the parent does not (Gauze-MCE hand-off views,
section Views in a parent).

Releases 1.0.1 to 1.3.1
-----------------------

``make reset-checks`` runs the flat timing, the scan shift, the IR-drop
split, the strict antenna deck, the four-state reset on the patched RTL and
the mended netlists, the slice's floorplan and chains, TopMetal2 spacing
and the channel on each of the three mended layouts, with the inputs taken
from the sign-off folders of the ``_reset`` levels, the core period of the
base and the output in ``build/checks_reset``, ``build/checks_eco1_reset``
and ``build/checks_120mhz_reset``. The hand-off checks of each run in ``make
views``. Release 1.2.1's slice pins are checked against its own transition
budget (``constraints/mce_slice/transitions_120mhz_reset.csv``), which
``make transition-budget-120mhz_reset`` writes.

``make reset-cases-on-base`` builds the bench of each RTL line with and
without the mend and passes only when every new reset case fails without it
for its own reason and passes with it (Gauze-MCE testbench, section Resets
of releases 1.0.1 to 1.3.1). With the mended and unmended benches swapped,
eight of its ten lines read WRONG and it failed. It does not run in CI,
which does not wait for its four Verilator builds.

Release 1.4 derivative
----------------------

The derivative adds four checks of its own. ``make lowpower-proof`` proves
the banked wrapper's port schedule with SBY (Gauze-MCE specification,
section Write buffer depth), and ``make lowpower-proof-bad`` passes only
when the same proof finds a counterexample on two wrong copies of the
wrapper: a buffered write that waits a cycle longer, and a buffer that
stays full after it drains. ``make lowpower-bank-checks`` runs the
sign-off testbench inside a bench of its own that watches every wrapper's
requests against its banks' pins and counts the cycles in which a write
waits; ``make lowpower-bank-checks-bad`` passes only when six injected
faults each fail for the expected rule at the expected wrapper.
``scripts/pdn_check_banks.py``, in ``make slice-lowpower-checks``, fails
unless every VDD, VDDARRAY and VSS pin shape of all six banks is joined to
a Metal5 strap by a via; it failed on a copy of the placed slice with the
vias over one bank removed. All four run in CI.

``make pin-gates-lowpower``, in ``make checks-lowpower``, times the paths
from ``axi_aresetn`` through the gates beside the pins to ``s_axi_bvalid``
and ``s_axi_rvalid`` on the top's final database, with sign-off's slow
parasitics and the func constraints (``flow/mce_top/pin_gates_report.tcl``),
and writes each path's arrival and slack. It fails on a negative slack and
on a port with no path or with more than one. It was seen to fail with the
core period set to 8.2 ns, which leaves 0.40 ns from pin to pin (-0.078 and
-0.071 ns), and with ``s_axi_bresp[0]`` named in place of the two outputs
(no path). Sign-off's slack check times the same paths; this report gives
their figures. It does not run in CI, which builds no top layout.

Hand-off folders
----------------

``scripts/handoff_folder_check.py`` runs at the end of each release's
``make views``. It fails on any file of the views folder that reads a file
outside it: a ``source``, ``include`` or ``read_*`` of a file that is not
beside it, an absolute path, a home or parent folder in an SDC or Tcl file,
an include or memory file in Verilog, an include in Liberty, a link that
leaves the folder, and a file whose type it does not know. It was seen to
fail on the folders of commit 672f32e, whose SDC copies read the sign-off
installation's ``sdc.tcl``.

Equivalence with the RTL
------------------------

The sign-off command's rtl check proves every compare point of the slice
but 34: the Horner registers of the sine and cosine unit
(``u_sincos.horner_one_q`` and ``u_sincos.horner_two_q``). These rest on
the check's 64 random runs of 20,000 cycles, which is a weakness of the
proof. Each register takes the sum of seven radix-4 Booth rows, a
correction word and a constant. Yosys merges the eight additions into one
multi-operand adder and builds a tree of full adders for it, and the
grouping of bits in that tree follows net names. The check's reading of the
RTL and the flow's synthesis therefore build different trees for the same
sum, and the check's SAT limit is too small to show that they agree. The
third Horner step (``magnitude_q``) has the same form and is proved only
because its trees happen to line up. The equiv check proves the final
netlist against the synthesized netlist in full, so the gap lies between
the RTL and synthesis alone.

These settings of the slice's synthesis were tried, each through ORFS
synthesis and the rtl check on its netlist. None closed the gap.

.. list-table::
   :header-rows: 1

   * - setting
     - undecided points
     - cells
   * - the flow's own (``ABC_AREA = 1``)
     - 35
     - 31,826
   * - ``SYNTH_WRAPPED_OPERATORS = 1`` with ``OPENROAD_HIERARCHICAL = 1``
     - 34
     - 28,669
   * - ``ABC_AREA = 0``
     - 34
     - 36,470
   * - ``SYNTH_ARGS = -noalumacc``
     - 120, and the Horner paths miss setup by 2.7 ns before placement
     - 32,471
   * - ``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 1000``
     - 88, and the check fails on 14 registers behind a merged one
     - 28,999
   * - ``SYNTH_HIERARCHICAL = 1`` with only ``u_sincos`` kept
     - 66
     - 28,265

Operator wrapping did not reach the merged adder, because ORFS selects
``$macc`` cells and this Yosys builds ``$macc_v2``. ABC's ``&sat`` with a
limit of 100,000 conflicts on the check's remaining miter did not finish in
300 s.

Failure on bad inputs
---------------------

Each check was run once on an input made to fail. The inputs were copies of
netlists written from the placed slice and the stitched top, edited as the
table says, parasitics that ``estimate_parasitics -placement`` wrote from the
same databases, or small report files written for the purpose. The
floorplan equality was given copies of the release 1.0 final DEF and slice
abstract, edited as the table says, in runs made while the check was
written. A pin, shape or edge that was moved went by one routing track,
0.48 um.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - flat timing
     - no SPEF present
     - fails, SPEF missing for both corners
   * - flat timing
     - placed netlists with ``--estimate``, before the clock tree
     - fails, hold -0.693 ns at the slow corner at the SRAM data pins
   * - flat timing
     - top netlist cut short
     - fails, sta stopped before its summary
   * - flat timing
     - the top's SPEF given as the slice's
     - fails, 7,462 drivers partially annotated
   * - scan shift
     - top netlist with ``u_slice0.rst_n`` driven by the slice reset
       register
     - fails, slice 0's four chains read back about half their bits wrong
   * - scan shift
     - slice netlist with one ``SCD`` pin tied low
     - fails, chain 0 stops after 169 flops
   * - four-state reset
     - top netlist with the ``out_valid`` port left undriven
     - fails, ``out_valid`` is Z in all 80 samples
   * - IR-drop split
     - top figure 1.61%
     - fails, top over 1.5%
   * - IR-drop split
     - a report without ``ir_drop_pct``
     - fails, no figure
   * - antenna areas
     - the annotated slice abstract given again
     - fails, the LEF already holds antenna data
   * - antenna areas
     - the slice abstract with the SRAM LEF alone as cell LEF
     - fails, no LEF pin for ``sg13g2_antennanp/A`` and others
   * - strict antenna
     - the merged layout of top run 3
     - fails, 48 markers on four output-buffer nets, worst cumulative
       ratio 924.9
   * - ECO plan, slice
     - the rewired zero test held to the release 1.0 bound (``--bound-bit 8``)
     - fails, 2,199 of 3,644 sums against the bound
   * - ECO wire restore
     - a technology LEF with Metal2 0.24 um wide
     - fails, ``CTS_NDR_0`` on Metal2 is 200 wide against 240
   * - at-speed cell paths
     - the cell-model copy of the release 1.0 at-speed runs
     - fails, 28 delays of zero and 68 dropped paths
   * - floorplan equality
     - slice DEF with pin ``bist_addr[0]`` moved one track; top DEF with
       ``axi_aresetn`` moved one track
     - fails, the pin's port differs
   * - floorplan equality
     - slice DEF with the names of ``bist_addr[0]`` and ``bist_addr[1]``
       swapped
     - fails on both pins and on the pin order of the north side
   * - floorplan equality
     - slice DEF with ``u_acc_i/u_macro`` turned from FS to N; top DEF with
       ``u_slice1`` turned from FS to N
     - fails, orientation
   * - floorplan equality
     - slice DIEAREA one track wider; top DIEAREA one track taller
     - fails on the DIEAREA, and in the slice the 50 east pins leave the
       edge
   * - floorplan equality
     - slice abstract with the shape of ``bist_addr[0]`` moved one track
     - fails, the LEF pin's shapes differ
   * - slack by path class
     - a top sign-off folder without the slow SPEF
     - fails, SPEF missing
   * - slice transition budget
     - the budget of ``vin_data[26]`` at slow narrowed to 0.400 to 0.690 ns
     - fails, 0.38860 ns at ``u_slice2`` below the smallest and 0.69619 ns
       at ``u_slice0`` above the largest
   * - slice transition budget
     - the budget without its row for ``clk`` at fast
     - fails, ``clk`` at fast has no budget
   * - parent check, release 1.3
     - the grade's pair with every hold arc taken out of the min views
     - fails, 510 differences between the max and min views
   * - parent check, release 1.3
     - one view a corner without hold arcs, timed alone
     - fails, class ``in_*`` has no hold check in the parent at slow, typ
       and fast

   * - top view pair
     - a min view with one hold value changed, given to the pair comparison
       of the view session
     - fails, the files differ outside the output arcs' tables at
       ``s_axi_awvalid``
   * - top view pair
     - an early value of ``s_axi_awready`` set above its late one
     - fails, early 5.20000 exceeds late 5.11762
