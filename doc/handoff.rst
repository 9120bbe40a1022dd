Hand-off views
==============

Gauze-MCE is handed over at two levels. ``mce_slice`` is the hardened
partition that stands four times in the top as ``u_slice0`` to ``u_slice3``,
and ``mce_top`` is the block that chip integration places. The views are
written from the final routed database of each level and from that level's
sign-off run, whose exported netlists and extracted parasitics are the ones
that sign-off timed.

``make views`` writes the views of all three releases, each into its own
folder. Its parts for release 1.1 (``views-eco1``) and release 1.2
(``views-120mhz``) also run ``handoff-checks`` on them, and those of release
1.0 are checked by ``make handoff-checks``. The files have the same names in
every folder, and the cells and modules keep the names ``mce_slice`` and
``mce_top`` in every release.

.. list-table::
   :header-rows: 1

   * - release
     - views
     - slice level and database
     - top level and database
     - sign-off runs
   * - 1.3 and 1.2
     - ``build/views_120mhz``
     - ``mce_slice_120mhz``, ``build/mce_slice_120mhz``
     - ``mce_top_120mhz``, ``build/mce_top_120mhz``
     - ``build/signoff/mce_slice_120mhz``, ``build/signoff/mce_top_120mhz``
   * - 1.1
     - ``build/views_eco1``
     - ``mce_slice_eco1``, ``build/mce_slice_eco1``
     - ``mce_top_eco1``, ``build/mce_top_eco1``
     - ``build/signoff/mce_slice_eco1``, ``build/signoff/mce_top_eco1``
   * - 1.0
     - ``build/views``
     - ``mce_slice``, ``build/mce_slice``
     - ``mce_top``, ``build/mce_top``
     - ``build/signoff/mce_slice``, ``build/signoff/mce_top``

The release 1.1 databases are engineering change orders on those of release
1.0 (Gauze-MCE specification, section Releases). Their sign-off keeps the
ports, pins, pin order, outline and clock tree of release 1.0, so the pin
orders, the port budgets and the outlines of the abstracts are the same in
both releases. The release 1.1 slice has the cells of release 1.0, and its
top has three more. The netlists, parasitics, timing models and layouts are
written afresh for each release. The top's ECO database holds the slice
abstract of release 1.0, so make stops the top ECO unless the release 1.1
slice abstract is the same file byte for byte.

The release 1.2 databases are new layouts of the release 1.1 RTL at a core
period of 8.333 ns (Gauze-MCE specification, section Release 1.2). Every
file of its folder is written from them and their sign-off runs. Their
outlines, pin positions, pin orders and slice placement equal those of
release 1.0, which ``make floorplan-120mhz`` checks on the final DEF of both
levels and the slice abstract. Their port budgets equal those of release
1.0 in ns, except those that follow the period (Gauze-MCE integration notes,
section Port budgets).

Every rule of ``views`` that reads a sign-off run first runs
``scripts/handoff_signoff_run.py``, which stops unless the run's verdict is
PASS and the database (and, for the layouts, the GDS) has not changed since
the run read it. The two checks below test the database in the same way and
must reproduce the run's worst slacks. The rules read the databases and
runs as they stand and never start the flow, so they write every file again
on each call. The build folders come from ``BUILD``, ``TOP_BUILD``,
``SLICE_BUILD``, ``TOP_SLICE_VIEWS``, ``HANDOFF_TOP_SIGNOFF``,
``HANDOFF_SLICE_SIGNOFF`` and ``HANDOFF_VIEWS``, which ``views-eco1`` sets
to the release 1.1 folders and ``views-120mhz`` to the release 1.2 folders,
with ``MCE_CORE_PERIOD`` at 8.333.

The views of record of release 1.0 were written by ``make signoff`` on
commit 93dec7a, run in one piece from a clean checkout with an empty build
folder. Its layouts are slice run 10 and top run 6. Slice run 10 reproduces
the final DEF and netlist of slice run 9 byte for byte, and top run 6 is a
new layout of the top. Both levels gave SIGNOFF PASS, and ``views`` and
``handoff-checks`` passed as the last step of that run. Figures in this
document come from that run unless a run is named with them. No run of
record of release 1.1 is given here. Its views are written and checked by
the same rules, and where its figures would differ (slacks, clock tree
paths, instance counts of the top), the figure given is that of release 1.0. The views of record of release 1.2 were written
by ``make signoff`` on commit 52da2c3, whose layouts equal the grade's slice
run 4 and top run 4 byte for byte.
The views of release 1.2 are written and checked by the same rules as well.
Release 1.3 hands over the layouts of release 1.2 again, byte for byte,
with the slice views in context, the top views as a max and min pair and
the transition budgets (section Views in context); its folder replaces
release 1.2's. Every figure of this document that comes from a run is a
release 1.0 figure unless a release is named with it, and those of releases
1.2 and 1.3 are given in ``runs/grade_120_record.rst`` and
``runs/release_13_views.rst``. The views of record of release 1.3 were
written by ``make signoff`` on commit 8df349d, whose layouts equal release
1.2's byte for byte.

Files
-----

.. list-table::
   :header-rows: 1

   * - file in ``build/views_120mhz``, ``build/views_eco1`` and ``build/views``
     - contents
     - make target
   * - ``mce_top_flat.v``
     - flat netlist of the block: the module ``mce_slice`` followed by
       ``mce_top``, no supply connections
     - ``flat-netlists``
   * - ``mce_top_flat_pg.v``
     - the same with every instance connected to ``VDD`` and ``VSS``, for
       chip-level LVS and power analysis
     - ``flat-netlists``
   * - ``mce_top.v``, ``mce_slice.v``
     - netlist of each level on its own, no supply connections
     - ``views`` (copied)
   * - ``mce_top_slow.spef``, ``mce_top_typ.spef``, ``mce_top_fast.spef``
     - top parasitics by corner, slices excluded
     - ``corner-parasitics``
   * - ``mce_slice_slow.spef``, ``mce_slice_typ.spef``, ``mce_slice_fast.spef``
     - slice parasitics by corner, read once for each instance
     - ``corner-parasitics``
   * - ``mce_top.gds``, ``mce_slice.gds``
     - layouts, the top with the four slices merged
     - ``views`` (copied)
   * - ``mce_top.lef``, ``mce_slice.lef``
     - abstracts, pins with their antenna areas, and blockages
     - ``top-views``, ``slice-views``
   * - ``mce_top_CORNER.lib``, ``mce_slice_CORNER.lib``
     - timing models for slow, typ and fast, cells ``mce_top`` and
       ``mce_slice``; in ``build/views_120mhz`` the slice's are the views in
       context and the top has the pair below instead
     - ``top-views``, ``slice-views``, ``slice-120mhz-context``
   * - ``mce_top_CORNER_max.lib``, ``mce_top_CORNER_min.lib``
     - the grade's top views from release 1.3, late and early output arcs
       (section Views in context)
     - ``top-views``
   * - ``mce_top_CORNER_transitions.tsv``, ``mce_slice_transitions.csv``
     - transition budgets of every input pin from release 1.3, largest and
       smallest edge by corner
     - ``top-views``, ``views-120mhz`` (copied)
   * - ``mce_top_MODE_CORNER.sdc``, ``mce_slice_MODE_CORNER.sdc``
     - effective constraints of sign-off for func, shift and mbist at slow,
       typ and fast, the files a parent reads
     - ``views`` (copied, see Constraints)
   * - ``source/``
     - the project's SDC of both levels and ``grade.tcl``, for reference
     - ``views`` (copied, see Constraints)
   * - ``mce_top_pins.csv``, ``mce_slice_pins.csv``
     - pin orders with side, layer and offset
     - ``pin-orders``
   * - ``mce_top_budgets.csv``, ``mce_slice_budgets.csv``
     - port budgets in func, shift and mbist
     - ``port-budgets``
   * - ``mce_slice_placements.csv``
     - the slice budgets at each of the four slices in the top
     - ``handoff-placements``
   * - ``mce_top_parent_slacks.csv``
     - port slacks of the top's views in a parent against the top's sign-off
     - ``handoff-parent``
   * - ``mce_top_parent_pessimism.csv``
     - the parent's largest pessimism by port class, corner and check, with
       its cause, from release 1.3
     - ``views-120mhz`` (copied from ``handoff-parent``)

The corners are those of the standard cell Liberty: slow at 1.08 V and
125 C, typical at 1.20 V and 25 C, fast at 1.32 V and -40 C (the SRAM's
-55 C view at fast). ``handoff-checks`` runs ``handoff-placements`` and
``handoff-parent``. Their session files go to ``work`` in the views folder.

Constraints
-----------

A parent reads the effective constraints, one file for each level, mode and
corner, 18 in all (``mce_top_func_slow.sdc`` and so on). Each is the
``effective.sdc`` that the level's sign-off run wrote with ``write_sdc`` in
``timing/MODE/CORNER`` after reading the project's SDC of that mode. Every
core_clk and scan_clk port delay in it stands with the reference pin that
``at_mean_arrival`` chose in that session. In the run of record of commit
672f32e the top's reference register in func differs at each corner in all
three releases, while the slice's is the same at all three.

``make views`` writes them through ``HANDOFF_CONSTRAINTS``, whose arguments
are the views folder, the release's core period and the sign-off runs of the
top and the slice. It stops on the first run or file that fails one of these
checks:

* the run timed exactly the three modes at the three corners;
* ``effective.sdc`` begins as ``write_sdc`` output, with ``current_design``
  naming the level;
* the session's ``sta.tcl`` names the mode, the corner, the release's
  period and the level's SDC of that mode;
* ``sta.tcl`` sets the units once, with ``set_cmd_units``, before
  ``write_sdc``.

The copy is preceded by a comment that names the level, mode, corner, run and
units, and by the session's ``set_cmd_units`` line, because ``write_sdc``
writes loads in fF and no units command (Gauze-MCE integration notes,
section Files read by the chip).

``source`` holds the sign-off constraints of each level and mode and the
slice's interface file, for reference. Every ``source`` of another project
file is changed to read the copy beside it. The line that sources the
sign-off installation's ``sdc.tcl``, which defines ``at_mean_arrival``, is
replaced by a comment, so these files cannot be read as they stand.
``grade.tcl`` is ``constraints/grade.tcl`` preceded by a line that sets
``MCE_CORE_PERIOD`` to the period of the folder's release: 8.68 in
``build/views`` and ``build/views_eco1``, 8.333 in ``build/views_120mhz``.
The AXI period, the scan pin budget, the reset bound and the slice's port
budgets are derived in that file.

Folder check
~~~~~~~~~~~~

``HANDOFF_CONSTRAINTS`` ends with ``scripts/handoff_folder_check.py`` on the
whole views folder, ``work`` included, and ``make handoff-folder`` runs it on
``HANDOFF_VIEWS``. It lists every file and line that reads or names a file
outside the folder:

* ``source``, ``include`` or a ``read_*`` command in an SDC or Tcl file, with
  any file but one beside it named as
  ``[file join [file dirname [file normalize [info script]]] NAME]``, since a
  bare name is found from the working directory;
* an absolute path or a path through ``..`` anywhere in an SDC or Tcl file,
  comments included;
* ``include`` and ``$readmemh`` or ``$readmemb`` in Verilog, and
  ``include_file`` in Liberty;
* a link that leads out of the folder.

It also fails on a file of unknown kind, a file that is not text, a missing
folder and a folder without SDC. LEF, SPEF, GDS, CSV, TSV and log files are
counted and not read.

.. list-table:: the check and ``HANDOFF_CONSTRAINTS`` on the run of record of commit 672f32e
   :header-rows: 1

   * - input
     - result
   * - ``views_120mhz`` of the run, as ``make views`` wrote it
     - fails on ``source /opt/signoff/sdc.tcl`` in line 14 of
       ``mce_slice_interface.sdc`` and line 4 of ``mce_top_func.sdc`` and
       ``mce_top_shift.sdc`` (the same in ``views`` and ``views_eco1``)
   * - each of the run's three views folders, its constraints written again
       from the run's sign-off folders
     - passes, 29 SDC and Tcl, 5 Verilog, 6 Liberty and 53 data files each
   * - a folder with one case of each rule and a file of unknown kind
     - fails, 11 lines in 4 files and the unknown file
   * - the slice's sign-off run given as the top's
     - stops, ``effective.sdc`` is no ``write_sdc`` output of ``mce_top``
   * - the release 1.1 runs with the period 8.333
     - stops, ``sta.tcl`` does not time the slice at 8.333 ns
   * - a copy of the slice's run with func and shift swapped
     - stops, ``sta.tcl`` does not time func
   * - the same copy with ``set_cmd_units`` taken out of one ``sta.tcl``
     - stops, no single units command before ``write_sdc``
   * - no slice run given
     - make stops before the recipe runs
   * - a slice run without timing
     - stops, the run timed 0 modes and corners

Netlists
--------

The flat netlist is needed because chip-level LVS and power analysis see the
block as one design, and the slice is a separate module that the top
instantiates four times. ``scripts/handoff_flat_netlist.py`` writes the slice
module ahead of the top module. It takes both from the sign-off runs'
``layout/final.v`` and ``layout/final.pg.v``, because the parasitics of the
runs carry exactly their instance and net names. The slice's flow writes no
netlist with supply connections of its own, so the sign-off export is the
only one for that level.

The script stops when a file holds any module but the expected one, when the
top does not instantiate ``mce_slice`` as exactly ``u_slice0`` to
``u_slice3``, when any master is neither ``mce_slice``, a kit standard cell
nor the kit's SRAM (names from their LEF), and, for the supply version, when
any instance leaves ``VDD`` or ``VSS`` unconnected. The SRAM's ``VDDARRAY!``
is tied to ``VDD``.

The sign-off export leaves out the cells without signal pins, which are the
``sg13g2_fill_*`` cells. They hold no device, so LVS and power analysis
need none of them, and the GDS holds them all. The antenna diodes
(``sg13g2_antennanp``) have a signal pin and are in the netlists.

On top run 6 the module ``mce_top`` holds 9,860 instances (the four slices
among them, and 4,281 antenna diodes) and ``mce_slice`` holds 32,893, so
the expanded block has 141,432 instances. These counts were taken from the
flat files as written. The link of both flat files in OpenSTA with the
typical Liberty was made on top run 5 (141,437 instances, with 9,865 in the
top) and was not repeated on top run 6. Release 1.1 adds three instances to
``mce_top`` and none to ``mce_slice``.

Parasitics
----------

Sign-off extracts each level afresh with the kit's OpenRCX rules and times
every corner with its own file: slow with the capacitance raised by 12%,
fast with it lowered by 12%, and typical at nominal. The hand-off carries
those three files per level, so that a parent times the block with the
parasitics that signed it off. The flow's own nominal extraction is no longer
handed over.

The three files of a level differ only in the header. The scaling is written
as ``*C_UNIT 1.12 PF`` at slow and ``*C_UNIT 0.88 PF`` at fast, which IEEE
1481 allows. A reader that accepts only a unit of 1 PF must scale the
capacitances itself. The slice file is read once for each instance, with
``read_spef -path u_sliceN``.

Timing models
-------------

The slice views are written by the slice flow's ``slice-views`` rule and are
the ones that the top's layout and sign-off read. Those of release 1.1 are
written by ``slice-eco1-views`` with the same script from the ECO database.
The top views are written by ``flow/mce_top/views.tcl``, one corner a
session, from the top's final database with the sign-off parasitics of that
corner and each slice timed by its own Liberty view of the same corner. A
session with several corners gives the fast view the slow corner's
clock-to-output delay, and a driving cell would be counted into every input
arc, so the session holds one corner and sets no driver.

``write_timing_model`` leaves the session's 5% derates out of its setup and
hold arcs. A parent derates a view's delay arcs as cell delays, so a
clock-to-output path through a view comes out as in flat timing, but a check
arc holds the block's data path and capture clock without their derates.
On the grade's first slice this made the setup arc of ``scan_in[1]`` 0.077 ns
kinder at slow, and the slice's ``rst_n`` arc 0.43 ns. Every top view, and
the slice views of release 1.2, therefore have their check arcs timed once
more in the view session (``flow/view_ocv.tcl``). Each input is launched at
the clock's edge at its pin and captured by the propagated clock, without
uncertainty and without the exceptions from the inputs, which the model also
leaves out. It is timed with and without the derates, and the difference is
added to the model's value. The values without derates must equal the
model's within 0.02 ps, every constraint value of the view must be matched,
and no difference may be negative, or the session stops. The slice views of
release 1.2 are also written with sign-off's capacitance scale (1.12 at
slow, 0.88 at fast), read through ``read_flow_spef``. The slice views of
releases 1.0 and 1.1 are those that their tops were built on and are kept as
written.

Views in context
~~~~~~~~~~~~~~~~

``write_timing_model`` times a scalar check arc at whatever transition the
session sets at the pin, and releases 1.0 to 1.2 set none at the slice's
pins, while the built top drives them with up to 0.696 ns at slow
(``u_slice0/vin_data[26]``). From release 1.3 the grade's views are written
at transition budgets (Gauze-MCE integration notes, section Transition
budgets). Each pin is given its largest edge as ``-max`` and its smallest as
``-min`` input transition, and OpenSTA then times a setup arc with the data
pin at its largest edge and ``clk`` at its smallest, and a hold arc the other
way round. A check was made on the slice with other settings. The setup
arcs followed the data pin's ``-max`` and clk's ``-min``, the hold arcs
clk's ``-max``, ``min_clock_tree_path`` clk's ``-min`` and
``max_clock_tree_path`` clk's ``-max``. The derated arcs of
``flow/view_ocv.tcl`` are timed at the same edges, and their values without
derates must still equal the model's within 0.02 ps.

The slice views in context are written by ``make slice-120mhz-context``
(``flow/mce_slice/views_context.tcl``) from the slice's final database and
its budget, which is measured in the built top. So that no layout depends
on itself, the top's layout keeps reading the views of ``slice-views``,
written before the top exists. The top's sign-off, its views, its port
budgets and the parent check read the views in context. Each input pin
takes its largest edge as ``max_transition``, and ``VDD`` and ``VSS`` are
``pg_pin`` groups.

A slice output arc timed at one clk edge for all four instances is kind on
one side: at the largest edge on hold, at the smallest on setup. Each output
arc of the slice views in context is therefore a table over clk's transition
(index 1, the budget's smallest and largest edge) and the load (index 2),
from two models written with clk at those edges. Every instance then takes
the delay of its own edge. A third model at the middle edge lies within
0.72 ps of the interpolation at slow and 0.005 ps at typ and fast, and the
session stops above 1 ps.

The top views of the grade are a max and a min view at each corner,
``mce_top_CORNER_max.lib`` and ``mce_top_CORNER_min.lib``, written from one
session (``flow/mce_top/views.tcl`` with ``flow/mce_top/view_pair.tcl``).
Both carry the same pins, check arcs and clock tree paths with the same
values and differ only in the delay and transition tables of their output
arcs. The max view has the model's late tables, with clk at its largest
edge. The min view has the early ones, with clk at its smallest edge, so an
output with two internal paths, such as the AXI4-Lite handshake outputs,
takes the earlier path there. ``write_timing_model`` writes the late tables
only, so the session computes both sides the way the model does (the
arrival at the port's extracted load, then sign-off's driver table along
the load axis) without derates, and the late side must equal the model's
within 0.02 ps. The session stops if the two files differ anywhere else or
if an early value exceeds its late one. Two tables of ``axi_clk_out``, a
fall from clk's rise and a rise from its fall, have no path, and the min
view keeps the model's values for them.

A parent reads a corner's pair as its maximum and minimum library, the max
view first, because OpenSTA builds the graph from the library read first
and takes only matching arcs from the other. A parent that reads one file
per corner takes the max view, and is then kind on hold at the outputs by
the spread of their early and late tables (section Views in a parent).

``write_timing_model`` relates an arc only to a clock on an input port, so
the session removes ``axi_clk`` and ``axi_clk_out`` and times core_clk
through the AXI clock gate. Every clocked arc of the top view is therefore
related to ``clk``, those of the AXI4-Lite ports and of ``axi_clk_out``
included. Where ``axi_aresetn`` gates ``s_axi_bvalid`` and ``s_axi_rvalid``
(release 1.4 and the releases with the reset mends), each of the two outputs
also has a combinational arc from ``axi_aresetn``, which the view pair
carries late and early like the clock-to-output arcs. The
register file takes only every second core_clk edge, so a parent that times
the AXI4-Lite ports against ``axi_clk_out`` adds two-cycle paths between
core_clk and ``axi_clk_out`` (Gauze-MCE integration notes, section Clocks).

The following ports of the top view carry no arc, because they reach no
register in function mode or are driven by a constant:

* ``scan_clk``, ``scan_en`` and ``test_mode``
* ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` (ignored address bits)
* ``s_axi_wdata[31:3]`` and ``s_axi_wstrb[3:1]`` (no register bit behind
  them)
* ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``

The session stops, and keeps no file, when a written view lacks the cell
``mce_top``, any signal port of the top, a setup and hold arc (inputs) or
clock-to-output arc (outputs) related to ``clk`` on the stream ports, the
AXI4-Lite handshake ports or ``axi_clk_out``, a clock tree path arc on
``clk`` that it can read, or a supply pin that it can turn into a
``pg_pin``.

Clock tree paths
~~~~~~~~~~~~~~~~

The top views written from top run 3 gave ``max_clock_tree_path`` on
``clk`` as 0.914 ns at slow and 1.885 ns at typical, the wrong way round. The
cause is in ``write_timing_model``. It picks the earliest and the latest clock pin by
their whole latency, which for a slice's ``clk`` pin includes the slice's
own ``max_clock_tree_path`` or ``min_clock_tree_path``, but it writes only
the network latency up to that pin. At slow the latest pin was a slice's
``clk``, and 0.914 ns left out the slice's 1.9 ns. At typical the latest pin
was a top register, whose value is whole. On the run 5 database the latest
pin at every corner was a register of the register file, so the maximum came
out right by chance, but every minimum was a slice pin and short by the
slice's 0.2 to 0.5 ns.

``flow/mce_top/views.tcl`` now takes the whole latencies from
``report_clock_latency -include_internal_latency``, with the derates removed
as in the model's own arcs, and writes them over both arcs. The same script
on the top run 3 database gives 2.831 ns at slow (rise) instead of 0.914 ns
and 2.015 ns at typical (fall) instead of 0.668 ns.

On top run 6 both the earliest and the latest pin are a slice's ``clk`` at
every corner. Each arc as ``write_timing_model`` writes it is short by the
slice's own ``min_clock_tree_path`` or ``max_clock_tree_path``, at slow
0.498 ns and 1.976 ns rise. The session log gives both values of each arc,
with the sign-off parasitics of the corner.

.. list-table:: ``clk`` clock tree paths of the top run 6 views, rise and fall, ns
   :header-rows: 1

   * - corner
     - min from ``write_timing_model``
     - min in the view
     - max from ``write_timing_model``
     - max in the view
   * - slow
     - 0.903, 0.983
     - 1.401, 1.502
     - 0.910, 0.994
     - 2.886, 3.083
   * - typ
     - 0.586, 0.643
     - 0.910, 0.986
     - 0.594, 0.654
     - 1.883, 2.033
   * - fast
     - 0.411, 0.443
     - 0.642, 0.683
     - 0.419, 0.452
     - 1.338, 1.417

Supply pins
~~~~~~~~~~~

``write_timing_model`` writes ``VDD`` and ``VSS`` as plain input pins, which
a parent netlist without supply connections would leave undriven. The top
views and the grade's slice views in context give them as ``pg_pin``
groups, ``primary_power`` and ``primary_ground``, with a ``voltage_map`` at
the corner's voltage. The slice views that the slice flow writes for the
top's layout still carry them as inputs.

Antenna areas
-------------

Both abstracts give every signal pin the gate and diffusion area that the
block connects to it (Own sign-off checks, section Antenna areas in the
abstracts). ``scripts/lef_antenna.py`` adds them when the slow view's
session writes the LEF.

.. list-table:: signal pins by antenna area, slice run 10 and top run 6
   :header-rows: 1

   * - level
     - pins
     - gate area
     - diffusion area
     - neither
   * - ``mce_slice``
     - 124
     - 66, every input
     - 124
     - none
   * - ``mce_top``
     - 466
     - 176 inputs
     - 256, the 254 outputs with ``clk`` and ``scan_clk``
     - 36 inputs

The 36 top pins without either area are the inputs that nothing reads:
``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_wdata[31:3]`` and
``s_axi_wstrb[3:1]``. Their nets in the final DEF join the pin to no cell,
and the sign-off configuration lists them as unread inputs. A parent's
antenna check sees no gate behind them.

Views in a parent
-----------------

``make handoff-parent`` runs ``scripts/handoff_parent_timing.py``. For each
corner it times two sessions and compares their port slacks.

The reference session repeats the top's sign-off timing of func: the run's
own Liberty list, its exported database and parasitics, and
``constraints/mce_top/func.sdc``. It must reproduce the run's worst setup and
hold slack to 0.5 ps, or the script stops. It also reports the late and early
clock arrival at the register that the port budgets count from.

The parent session reads the kit's technology and cell LEF, ``mce_top.lef``,
the cell Liberty and ``mce_top_CORNER.lib``, or for release 1.3 the max view
with ``read_liberty -max`` and then the min view with ``-min``, and links a generated netlist
``mce_chip`` that instantiates ``mce_top`` alone as ``u_mce`` with every
port wired to a port of the parent. Its constraints follow the integration
notes (Gauze-MCE integration notes, section Clocks): core_clk on ``clk``,
``axi_clk_out`` created again as a generated clock on ``u_mce/axi_clk_out``
with edges 1, 2 and 5 of ``u_mce/clk``, propagated clocks, the top's
uncertainty, 5% derates, driver and load, and the two-cycle paths of the
AXI4-Lite ports. The budgets of the top's functional constraints are set
from the reference register's arrival: an input's maximum delay is its budget
plus the late arrival, its minimum the early arrival, and outputs the other
way round. The AXI4-Lite budgets count from ``axi_clk_out`` at its pin, as in
the top.

The worst setup and hold slack of the paths from each input and to each
output are compared with sign-off's and with the flat check's of the same
release, mode and corner (the flat check's port tables, and func at typ,
which ``handoff-parent`` times itself). The clock ports carry no data budget
and are left out. The sign of each difference is judged. A port fails where
the parent is kinder than sign-off or flat timing by more than the
tolerance, or than its class's allowance. A parent that is more pessimistic
is reported and passes, and the largest pessimism of each class, corner and
check is written with its cause (``class_pessimism.csv``). The cause is read
from the differences: where sign-off is below flat timing by about as much,
it lies in the slice views inside the top's sign-off, otherwise in the top's
own view, its check arcs for inputs and its output arcs for outputs. A port
missing from one table, or timed by flat timing or sign-off and not by the
parent, fails, and so does a port class that has a setup or hold check in
flat timing and none in the parent at some corner.

A pair is compared before it is timed. Its two files may differ only in
their library names and in the values of the output arcs' delay and
transition tables, clock-to-output and input-to-output, and no value of the min view may exceed its value in the
max view by more than 0.02 ps. Every other difference stops the check, and
so does any warning of the parent session that an arc of one file is not
found in the other. OpenSTA, reading the max view first, takes a check arc
that the min view lacks from the max view, with a warning (STA-1111), and
reading the min view first it drops the max view's extra arcs; in neither
case is the pair what the notes describe.

The tolerance is 5 ps. It is what remains once the views carry the derates
and the top views the input transitions (section Timing models). The
stream ports then equal sign-off and flat timing within 4.5 ps at every
corner, which is the rounding and interpolation of the scalar arcs. In
releases 1.0 to 1.2 two errors remain, and each has an allowance of its own.
Release 1.3 removes both (section Views in context) and has no allowance.
The two errors are these:

* The slice views take the slice pins' transition as zero. The top gives the
  slice clock pins 0.16 ns at slow, so a slice's clock latency is short in
  its view, and the scan ports, whose paths reach a slice, are kinder than
  flat timing by up to 0.104 ns on setup and 0.081 ns on hold at slow.
  Releases 1.0 and 1.1 keep the slice views that their tops were built on,
  whose check arcs also lack the derates, and reach 0.176 ns and 0.202 ns.
* ``write_timing_model`` gives each output arc one delay for the early and
  the late path. The AXI4-Lite handshake outputs have two paths that differ
  by up to 0.17 ns at slow, and the view takes the late one, which is kind on
  hold.

.. list-table:: tolerance and allowances, ns
   :header-rows: 1

   * - class, check, side
     - release 1.0 and 1.1
     - release 1.2
     - release 1.3
   * - every port
     - 0.005
     - 0.005
     - 0.005
   * - scan, setup, flat timing
     - 0.18
     - 0.11
     - none
   * - scan, hold, flat timing
     - 0.21
     - 0.09
     - none
   * - ``s_axi_*``, hold, sign-off and flat timing
     - 0.17
     - 0.18
     - none

``core_rst_n`` and ``axi_aresetn`` are recorded and not compared. The top
bounds them by ``set_max_delay -ignore_clock_latency``, while the view's
setup arc already holds the clock latency at the synchronizer, which a
parent cannot take out again. Their parent slack reads larger by about that
latency.

.. list-table:: largest port slack, parent minus sign-off / parent minus flat, ns, release 1.2 slice run 4 and top run 4
   :header-rows: 1

   * - ports
     - check
     - slow
     - typ
     - fast
   * - ``in_*`` (131)
     - setup
     - +0.002 / +0.002
     - +0.002 / +0.002
     - +0.001 / +0.001
   * - ``in_*``
     - hold
     - -0.002 / -0.002
     - -0.002 / -0.002
     - -0.001 / -0.001
   * - ``out_*`` (194)
     - setup
     - -0.000 / -0.000
     - +0.000 / +0.000
     - +0.000 / +0.000
   * - ``out_*``
     - hold
     - +0.003 / +0.003
     - +0.004 / +0.004
     - +0.002 / +0.002
   * - ``scan_in``, ``scan_out`` (36)
     - setup
     - +0.002 / +0.103
     - +0.002 / +0.072
     - +0.001 / +0.050
   * - ``scan_in``, ``scan_out``
     - hold
     - +0.003 / +0.079
     - +0.004 / +0.059
     - +0.003 / +0.042
   * - ``s_axi_*`` (60)
     - setup
     - -0.182 / -0.182
     - -0.116 / -0.116
     - -0.077 / -0.077
   * - ``s_axi_*``
     - hold
     - +0.171 / +0.171
     - +0.092 / +0.092
     - +0.034 / +0.034
   * - ``core_rst_n``, ``axi_aresetn`` (recorded)
     - setup
     - +2.690
     - +1.726
     - +1.199

The figures are those of the parent check's run on slice run 4 and top
run 4 (``runs/grade_120_view_trace.rst``), whose layouts the run of record
of release 1.2 reproduces. The check was seen to fail on the views of
release 1.1 of commit 672f32e at a tolerance of 5 ps (3,248 comparisons),
and on a flat table with one port left out.

In release 1.3 the parent is nowhere kinder than 1.5 ps, and it is
pessimistic where a budget's edge is far from the edge in place:

.. list-table:: largest port slack, parent minus sign-off / parent minus flat, ns, release 1.3
   :header-rows: 1

   * - ports
     - check
     - slow
     - typ
     - fast
   * - ``in_*``
     - setup
     - -0.069 / -0.069
     - -0.038 / -0.038
     - -0.020 / -0.020
   * - ``in_*``
     - hold
     - -0.003 / -0.003
     - -0.002 / -0.002
     - -0.002 / -0.002
   * - ``out_*``
     - setup
     - -0.000 / -0.000
     - +0.000 / +0.000
     - +0.000 / +0.000
   * - ``out_*``
     - hold
     - -0.069 / -0.069
     - -0.039 / -0.039
     - -0.020 / -0.020
   * - ``scan_in``, ``scan_out``
     - setup
     - -0.001 / +0.002
     - -0.001 / +0.001
     - -0.000 / +0.001
   * - ``scan_in``, ``scan_out``
     - hold
     - -0.003 / -0.003
     - -0.002 / -0.002
     - -0.002 / -0.002
   * - ``s_axi_*``
     - setup
     - -0.253 / -0.253
     - -0.157 / -0.157
     - -0.098 / -0.098
   * - ``s_axi_*``
     - hold
     - -0.254 / -0.254
     - -0.157 / -0.157
     - -0.098 / -0.098

The stream inputs' setup arcs take ``clk`` at its smallest edge, 0.068 ns
at slow where sign-off's driver gives 0.247 ns, which makes the capture
clock early. The outputs' hold takes the min view's early arcs at the same
edge. The AXI4-Lite ports are timed against ``axi_clk_out`` at its pin, and
the parent takes that clock and the ports' own arcs from the early and late
output tables, whose spread adds to both checks. The check was seen to fail
on the release 1.3 pair with the hold arcs taken out of each min view (510
differences in the pair comparison), and on one view a corner without hold
arcs, timed alone, where the class ``in_*`` has no hold check at any corner
(``runs/release_13_views.rst``).

Pin orders
----------

``scripts/pin_order.py`` reads the pins of a level from its final DEF and
checks the die against the ``SIZE`` of the level's LEF. Each signal pin
becomes one row. Supply pins are left out, because they are straps and area
pins that the LEF describes.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``name``
     - port name, one row per bit
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``side``
     - ``north``, ``east``, ``south`` or ``west``, the die edge that the pin
       touches
   * - ``order``
     - position along the side from 1, west to east on the north and south
       sides and south to north on the east and west sides
   * - ``offset_um``
     - centre of the pin along its side, from the west end of the north and
       south sides and from the south end of the east and west sides
   * - ``layer``
     - metal layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape, from the lower left corner of the die

The slice file describes the slice in R0, as placed south of the spine.
``u_slice1`` and ``u_slice3`` are placed MX north of the spine, so their
north and south sides swap and their ``y`` is mirrored, while ``offset_um``
and the order along each side stay as they are. The script fails on a pin
that touches no edge or two, on a pin without a placement, on a die that is
not a rectangle or does not match the LEF, on a missing file and on a level
without signal pins.

.. list-table:: pins by side and layer, slice run 10 and top run 6
   :header-rows: 1

   * - level
     - north
     - east
     - south
     - west
   * - ``mce_top``
     - none
     - 194 on Metal3
     - 139 on Metal2, ``clk`` and ``scan_clk`` on TopMetal1
     - 131 on Metal3
   * - ``mce_slice`` (R0)
     - 29 on Metal4
     - 50 on Metal3
     - none
     - 45 on Metal3

Port budgets
------------

``scripts/port_budgets.tcl`` links the final netlist of a level in OpenSTA,
reads the sign-off constraints of one mode and takes the port delays back
from ``write_sdc``. ``port-budgets`` runs it for func, shift and mbist and
joins the three tables, so each row names its mode. The slice session sets
the abstract-view setting, which leaves out the driving cells.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``mode``
     - ``func``, ``shift`` or ``mbist``
   * - ``port``
     - port name, one row per bit and clock
   * - ``direction``
     - ``input`` or ``output``
   * - ``kind``
     - ``budget``, ``clock`` or ``static``
   * - ``clock``
     - clock of the delay, or the clock that the port carries
   * - ``min_ns``, ``max_ns``
     - minimum and maximum input or output delay
   * - ``reference``
     - what the delay counts from: the mean clock arrival at the registers,
       or a forwarded clock at its own port
   * - ``note``
     - the register clock pin nearest the mean arrival, or the reason for a
       static port

The reference register is chosen on the netlist without parasitics, so it
names the reference and not a figure. Apart from the clock ports, only
``scan_en``, ``test_mode``, ``core_rst_n`` and ``axi_aresetn`` may go without
a budget in a mode. They are listed as ``static`` with the case analysis or
bound that the constraints give them. ``clk`` is listed as stopped in shift
and ``scan_clk`` as stopped in func and mbist. Every other port without a
budget stops the script, as do a constraint line that it cannot read, a
missing netlist or SDC, an unknown mode and a level without any budget.

.. list-table:: ports by kind on slice run 10 and top run 6
   :header-rows: 1

   * - level
     - mode
     - budget
     - clock
     - static
   * - ``mce_slice``
     - func, mbist
     - 121
     - 1
     - 2
   * - ``mce_slice``
     - shift
     - 122
     - 1
     - 1
   * - ``mce_top``
     - func, mbist
     - 459
     - 3
     - 4
   * - ``mce_top``
     - shift
     - 461
     - 2
     - 3

Slice budgets at the four placements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice is signed off alone against its budgets, and the top times each
slice by its Liberty view. The budgets must therefore hold at each of the
four slices, ``u_slice0`` and ``u_slice2`` in R0 south of the spine and
``u_slice1`` and ``u_slice3`` in MX north of it. A north slice is mirrored,
so it keeps its spine edge and the corners beside it next to the spine, and
its pins have the same distance to their drivers and receivers in the spine.

``make handoff-placements`` runs ``scripts/handoff_slice_placements.py``,
which checks this in the top's sign-off timing. For every mode and corner it
repeats the top's sign-off session (which must reproduce the run's worst
slacks) and reads, at every pin of every slice, the data arrival and the
slack by edge and the clock arrival at the slice's ``clk``. The slice's mean
register arrival in the top is the clock arrival at its ``clk`` pin plus the
slice's own mean insertion from its sign-off run (``clock_arrival`` figures:
1.820, 1.165 and 0.803 ns at slow, typical and fast), taken 5% late or early
as the top derates. Against that reference:

* an input uses its latest arrival minus the late reference, which must not
  exceed the maximum budget, and its earliest arrival minus the early
  reference, which must not fall below the minimum;
* an output uses the period plus the late reference, less the setup
  uncertainty and the latest time the top requires at the pin, which must
  not exceed the maximum budget, and the early reference plus the hold
  uncertainty, less the earliest time the top requires, which must not fall
  below the minimum.

The uncertainties are those of every mode's SDC, 0.26 ns for setup and
0.05 ns for hold. A pin without a path in the top is listed as such. In
func and mbist the slice's scan pins are listed with their figures but not
judged, because ``scan_en`` is 0 and no register takes their data. The flat
timing check (Own sign-off checks, section Flat timing) times the chains
whole in every mode.

On slice run 9 and top run 5 the check failed on ``vout_data`` alone,
against ``vout_*`` budgets of 2.0 ns maximum and 0.0 ns minimum. The top's
own sign-off and the flat timing passed on these paths, because the slice's
clock-to-output leaves more than its budget assumes.

.. list-table:: ``vout_data`` overruns of the former budgets on top run 5, the same in every mode
   :header-rows: 1

   * - corner
     - budget
     - pins over
     - worst
   * - slow
     - maximum 2.0 ns
     - 1 (``u_slice2``, R0)
     - 2.096 ns used
   * - slow
     - minimum 0.0 ns
     - 3 (``u_slice1``, MX)
     - -0.007 ns
   * - typ
     - minimum 0.0 ns
     - 15 (``u_slice1``, ``u_slice2``, ``u_slice3``)
     - -0.013 ns
   * - fast
     - minimum 0.0 ns
     - 104 (all four slices)
     - -0.033 ns

Since commit 93dec7a the ``vout_*`` budgets are 2.2 ns maximum and -0.05 ns
minimum, in the slice's interface constraints and in its sign-off
configuration, and slice run 10 is signed off against them.

For release 1.2 ``views-120mhz`` runs the check at 8.333 ns against the
same budgets, which ``constraints/grade.tcl`` keeps in ns.

On slice run 10 and top run 6 the check passes in func, shift and mbist at
slow, typical and fast. Every judged pin of the four slices holds its
budget. The smallest margin lies on the minimum of ``vout_data`` at
``u_slice2`` in every mode, and the maximum of ``vout_data`` keeps at least
0.102 ns.

.. list-table:: ``vout_data`` on top run 6 against 2.2 and -0.05 ns, the same in every mode
   :header-rows: 1

   * - corner
     - latest used
     - earliest used
     - smallest margin
   * - slow
     - 2.098 ns (``u_slice2``)
     - -0.010 ns (``u_slice2``)
     - 0.040 ns
   * - typ
     - 1.269 ns (``u_slice2``)
     - -0.020 ns (``u_slice2``)
     - 0.030 ns
   * - fast
     - 0.804 ns (``u_slice2``)
     - -0.038 ns (``u_slice2``)
     - 0.012 ns

Top run 6 would also overrun the former budgets, at slow on the maximum and
at every corner on the minimum. In every mode ``vout_first`` and
``vout_valid`` of ``u_slice1``, ``u_slice2`` and ``u_slice3`` have no path
in the top, as do ``rst_n`` of all four slices in shift and ``bist_en`` of
all four in mbist.

Checks on bad inputs
--------------------

Every rule of ``views``, ``handoff-parent`` and ``handoff-placements`` was
run once with ``BUILD`` set to an empty folder and stopped on its first
missing input. The scripts were run once on an input made to fail. These
runs were made while slice run 9 and top run 5 were current and were not
repeated on the run of record, nor on the views of releases 1.1 and 1.2.

.. list-table::
   :header-rows: 1

   * - script
     - input
     - result
   * - ``handoff_parent_timing.py``
     - the slow Liberty given as the fast view
     - fails, 812 port checks outside 0.35 ns, largest -4.087 ns
   * - ``handoff_parent_timing.py``
     - the top run 3 database given as the one signed off
     - fails, the run did not read that database
   * - ``handoff_slice_placements.py``
     - the run 5 layouts with the former ``vout_*`` budgets
     - fails, 369 budget overruns on ``vout_data``
   * - ``handoff_flat_netlist.py``
     - top netlist without ``u_slice3``
     - fails, three slice instances
   * - ``handoff_flat_netlist.py``
     - slice netlist with one master renamed ``sg13g2_inv_99``
     - fails, unknown master
   * - ``handoff_flat_netlist.py``
     - netlists without supplies given to ``--supplies``
     - fails, 9,865 of 9,865 instances without ``VDD``
   * - ``handoff_signoff_run.py``
     - the slice run asked for the top's database
     - fails, the run does not list it
   * - ``handoff_signoff_run.py``
     - the slice's early run
     - fails, verdict PARTIAL
   * - ``port_budgets.tcl``
     - mode ``scan``
     - fails, unknown mode
   * - ``flow/mce_top/views.tcl``
     - the top run 3 database, whose slow maximum was short
     - writes 2.831 ns instead of 0.914 ns

Not covered
-----------

* The abstracts give no metal area inside the block
  (``ANTENNAPARTIALMETALAREA``), only the gate and diffusion areas.
* The top's Liberty is written from func only. Shift and mbist are timed in
  the parent through the top's own SDC, not through the view.
* The slice views are written by the slice flow from its nominal extraction,
  not from the sign-off parasitics, and carry ``VDD`` and ``VSS`` as inputs.
* The parent comparison covers ports only. Paths inside the block are left
  to sign-off and the flat timing check.
