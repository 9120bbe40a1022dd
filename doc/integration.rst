Integration notes
=================

Gauze-MCE is delivered as one hardened block, ``mce_top``, that contains four
hardened ``mce_slice`` partitions. Chip integration places ``mce_top`` between
the beamformer, on its west side, and the scan converter, on its east side.
The AXI4-Lite and test pins are on the south edge. The block measures
4,356.96 x 2,033.64 um. Its views are listed in the Gauze-MCE hand-off views
document.

Release 1.1 is delivered in ``build/views_eco1`` and release 1.0 in
``build/views``. The two have the same outline, pins, port budgets, power
grid and blockages, so the requirements of these notes hold for both, and
their run figures are those of release 1.0 (section Figures of the runs).
Software tells the releases apart by the ID register (Gauze-MCE interface,
section Register map). The other change of release 1.1 lies inside the
phase estimate and is not seen at the ports (Gauze-MCE specification,
section Zero correlation and bypass).

Release 1.2, the 120 MHz grade of release 1.1, is delivered in
``build/views_120mhz``. It is a new layout with the outline, pin positions,
pin order and slice placement of release 1.0, so it takes the same place in
the chip floorplan, and the power grid and blockages are those of release
1.0 as well. Its clocks are faster (section Clocks), and the port budgets
keep their values in ns. Its RTL is that of release 1.1, so its ID register
reads the release 1.1 value, and software cannot tell the two releases
apart. Release 1.3 hands over the same layouts, netlists and constraints
again, with timing views that a chip can time against without being kinder
than the block (section Timing views in a chip), in the same folder.

Neighbours
----------

Beamformer
   Drives ``in_valid``, ``in_first``, ``in_last`` and ``in_data`` from
   core_clk with at most 3.5 ns of output delay. It must deliver each lane as
   its own scan line with depth advancing by one per beat, in segments whose
   lengths are multiples of the kernel length (Gauze-MCE specification,
   section Function and rates). Every beat of the first emission of a tile
   carries ``in_first`` and every beat of the last carries ``in_last``.

Scan converter
   Receives ``out_valid``, ``out_first`` and ``out_data`` on core_clk and must
   capture them within 4.3 ns of output delay. It must find tile boundaries
   from ``out_first``, because a tile can be cut short by a framing error, a
   disable, a reset or an MBIST run, and gaps in the output are legal.

AXI4-Lite master
   Runs on ``axi_clk_out``, which the block forwards at 57.6 MHz (60 MHz in
   release 1.2), with 7.8 ns budgets each way at the pin. ``axi_clk_out``
   keeps running through both resets.

Clocks
------

The chip defines core_clk and, in shift, scan_clk at its own sources, and
creates ``axi_clk_out`` again as a generated clock on the block's pin.

.. list-table::
   :header-rows: 1

   * - clock
     - block pin
     - releases 1.0 and 1.1
     - release 1.2
     - modes
   * - core_clk
     - ``clk``
     - 8.68 ns (115.2 MHz), three times the beamformer's sample clock
     - 8.333 ns (120 MHz)
     - func, mbist
   * - axi_clk_out
     - ``axi_clk_out`` (output)
     - generated from ``clk`` with edges 1, 2 and 5: 17.36 ns, high for
       4.34 ns after every second core_clk rising edge
     - the same edges: 16.666 ns, high for 4.1665 ns
     - func, mbist
   * - scan_clk
     - ``scan_clk``
     - 50 ns (20 MHz)
     - 50 ns (20 MHz)
     - shift

In SDC, with the block instantiated as ``u_mce`` (period 8.333 for release
1.2)::

    create_clock -name core_clk -period 8.68 [get_ports CHIP_CLOCK_PORT]
    create_generated_clock -name axi_clk_out -source [get_pins u_mce/clk] \
      -edges {1 2 5} [get_pins u_mce/axi_clk_out]

The clock is propagated into the block. The block's Liberty view relates
every arc to ``clk``, those of the AXI4-Lite ports included, and takes each
core_clk edge as a capture edge. The register file inside clocks only on the
edges where ``axi_clk_out`` rises, so a parent that times the AXI4-Lite
ports against ``axi_clk_out`` with the view adds::

    set_multicycle_path 2 -setup -end -from [get_clocks axi_clk_out] -to [get_clocks core_clk]
    set_multicycle_path 1 -hold -end -from [get_clocks axi_clk_out] -to [get_clocks core_clk]
    set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks axi_clk_out]
    set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_clocks axi_clk_out]

The clock insertion delay from ``clk`` to the block's registers, slice
registers included, is given by the view's clock tree paths. The port budgets
count from the mean arrival at the registers.

.. list-table:: clock arrival behind ``clk`` on slice run 10 and top run 6 (release 1.0), ns
   :header-rows: 1

   * - corner
     - ``min_clock_tree_path``, rise
     - ``max_clock_tree_path``, rise
     - core_clk mean arrival
     - axi_clk mean arrival
   * - slow
     - 1.401
     - 2.886
     - 3.022
     - 2.718
   * - typ
     - 0.910
     - 1.883
     - 1.924
     - 1.775
   * - fast
     - 0.642
     - 1.338
     - 1.323
     - 1.229

The clock tree paths are those of the view, which carries no derates and no
driving cell on ``clk``. The mean arrivals are the figures of the top's
sign-off, the midpoint of the early and late arrival with 5% derates and
with the driving cell of the sign-off constraints. The two are not directly
comparable, and at slow and typical the mean lies above the view's maximum.

Resets
------

Both resets are active low and asynchronous to every clock. Each passes a
two-flop synchronizer clocked by core_clk, so the chip may assert and release
them at any time.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves running
   * - ``core_rst_n``
     - 4 core_clk cycles (34.72 ns, 33.33 ns in release 1.2)
     - stream logic, slices, MBIST controller, tile counter, error events
       not yet in ERROR
     - divider, ``axi_clk_out``, register file
   * - ``axi_aresetn``
     - 4 ``axi_clk_out`` cycles (69.44 ns, 66.66 ns in release 1.2)
     - register file, stream enable, AXI handshakes
     - core logic, ``axi_clk_out``

Each reset pin is bounded by one core_clk period (8.68 ns, 8.333 ns in
releases 1.2 and 1.2.1) from the pin to its synchronizer, with no hold
check. ``axi_aresetn`` also reaches ``s_axi_bvalid`` and ``s_axi_rvalid``
through a gate beside the pins, under the same bound, which leaves 0.88 ns
from pin to pin after the outputs' 7.8 ns budget (0.533 ns at 120 MHz). In
test mode every reset is taken from its pin, so the tester holds both
inactive through shift.

Either reset may be asserted at any time in releases 1.0.1, 1.1.1, 1.2.1,
1.3.1 and 1.4. Releases 1.0 to 1.3 as delivered keep two reset faults, which
those releases mend (Gauze-MCE specification, sections MBIST, Resets and
Releases 1.0.1 to 1.3.1). A core reset during an MBIST run lowers BIST_EN at
every macro in the cycle after a BIST operation, which the macro datasheet
forbids, so a chip that keeps one of them must not assert ``core_rst_n``
while MBIST_STATUS reads running. After ``axi_aresetn`` falls, BVALID and
RVALID can stay high at up to two ``axi_clk_out`` edges, so its master must
ignore them while it is in reset. Neither restriction restores the rule
that it works around, and a new chip takes a mended release.

Port budgets
------------

The block's port budgets are the delays of its sign-off constraints. Those
on core_clk and scan_clk count from the mean clock arrival at the block's
registers (table above), and those of the AXI4-Lite ports from
``axi_clk_out`` at its pin. Every minimum is 0. The whole table, one row per
bit and mode, is ``mce_top_budgets.csv``. Release 1.2 keeps every budget in
ns, except the two that follow the core period, those of the scan pins
outside shift (half a period) and of the resets (one period).

.. list-table:: maximum delays outside the block, ns
   :header-rows: 1

   * - ports
     - func and mbist
     - shift
   * - ``in_valid``, ``in_first``, ``in_last``, ``in_data``
     - 3.5 input, core_clk
     - 20 input, scan_clk
   * - ``out_valid``, ``out_first``, ``out_data``
     - 4.3 output, core_clk
     - 20 output, scan_clk
   * - ``s_axi_*``
     - 7.8 each way, ``axi_clk_out``
     - 20 each way, scan_clk
   * - ``scan_in``, ``scan_out``
     - 4.34 each way, core_clk (4.1665 in release 1.2)
     - 20 each way, scan_clk
   * - ``scan_en``
     - held at 0
     - 20 input, scan_clk
   * - ``axi_clk_out``
     - forwarded clock
     - 20 output, scan_clk (strobed low)
   * - ``test_mode``
     - held at 0
     - held at 1
   * - ``core_rst_n``, ``axi_aresetn``
     - 8.68 from the pin, no hold (8.333 in release 1.2)
     - 8.68 from the pin, no hold (8.333 in release 1.2)

The two AXI4-Lite budgets of 7.8 ns take 15.6 ns of the axi_clk_out period
together, which leaves 1.76 ns at 17.36 ns and 1.07 ns at 16.666 ns.

Timing views in a chip
----------------------

A new chip takes the views of release 1.3, the 120 MHz grade handed over
again, in ``build/views_120mhz``. Its grade meets 115.2 MHz as well, and
its views are held to 5 ps against the block's sign-off and flat timing on
every port class at every corner. The views of releases 1.0, 1.1 and 1.2
stand for chips already closed on them, with the errors in the table below.

Each corner of the release 1.3 top has a max view and a min view
(``mce_top_CORNER_max.lib``, ``mce_top_CORNER_min.lib``). A chip reads the
pair as its maximum and minimum library of that corner, the max view first.
Both views carry the same check arcs and differ only in their output arcs,
late in the max view and early in the min view. A timer that takes one
file per corner must take the max view, and is then kind on hold at three
AXI4-Lite handshake outputs, whose early and late paths differ:

.. list-table:: hold at the outputs, max view alone against the block, ns, release 1.3
   :header-rows: 1

   * - port
     - slow
     - typ
     - fast
   * - ``s_axi_wready``
     - 0.171
     - 0.092
     - 0.034
   * - ``s_axi_arready``
     - 0.169
     - 0.070
     - 0.021
   * - ``s_axi_awready``
     - 0.073
     - 0.005 or less
     - 0.005 or less

Every other output is within 5 ps with the max view alone.

The top's Liberty views carry the 5% derates in their setup and hold arcs.
Those of release 1.3 are timed at the transition budgets of both levels
(section Transition budgets), with the slice views in context inside them.
A parent is then kinder than sign-off or flat timing by at most 1.5 ps on
any port class. The earlier releases keep an error against flat timing of
the whole block, in the parent's favour (Gauze-MCE hand-off views, section
Views in a parent):

.. list-table:: largest amount by which a parent is kinder than flat timing, ns, func
   :header-rows: 1

   * - ports, check
     - release 1.0 and 1.1, slow / fast
     - release 1.2, slow / fast
     - release 1.3, slow / fast
   * - ``scan_in``, ``scan_out``, setup
     - 0.176 / 0.060
     - 0.103 / 0.050
     - 0.002 / 0.001
   * - ``scan_in``, ``scan_out``, hold
     - 0.202 / 0.104
     - 0.079 / 0.042
     - 0.005 or less
   * - AXI4-Lite handshake outputs, hold
     - 0.166 (1.0), 0.144 (1.1) / 0.050, 0.044
     - 0.171 / 0.034
     - 0.005 or less
   * - every other port
     - 0.005
     - 0.005
     - 0.005

In releases 1.0 to 1.2 the scan figures come from the slice's views, on
which the scan paths end or start. Release 1.0's and 1.1's slice views hold
no derates in their check arcs, and no slice view of those releases holds
the transition at its pins. The handshake outputs' figure is the spread of
their early and late output paths, of which a single view gives the late
one. The figures of releases 1.0 and 1.1 are from their top views written
again from the run of record of commit 672f32e, those of release 1.2 from
slice run 4 and top run 4, whose layouts the release's run of record
reproduces. Those of release 1.3 are from its run of record
(``runs/release_13_views.rst``).

In return the release 1.3 views are pessimistic where a budget's edge is
far from the one in place. The check arcs take ``clk`` at its smallest
edge for setup (0.068 ns at slow against sign-off's 0.247 ns), and the min
view takes it for its early outputs. A parent's slacks are therefore lower
than the block's sign-off by up to 0.069 ns on the stream ports' setup and
hold at slow, 0.104 ns on the scan ports' setup, and 0.27 ns on the
AXI4-Lite ports, which are timed against ``axi_clk_out`` through the view's
early and late output arcs. The whole table by corner is
``mce_top_parent_pessimism.csv``.

Standard cells are timed with the sign-off command's Liberty, the ORFS
platform's sg13g2_stdcell revision 0.1.3. On the kit's revision 0.1.4,
release 1.1 gives flat setup +0.040 ns and hold +0.021 ns (run of record,
commits 8ec6a35 and b845a22, ``runs/eco_1_release_1_1.rst``), and release
1.0 the same (run of record, commit 93dec7a,
``runs/record_1_clean_checkout.rst``). Releases 1.2 and 1.3 were not timed
on it.

Transition budgets
------------------

From release 1.3, every input pin of both levels has a transition budget by
corner, a largest and a smallest edge between 20% and 80% of the supply. The
views time their check arcs at the budget's edges: a setup arc with the data
pin at its largest edge and ``clk`` at its smallest, a hold arc the other way
round. The largest edge of each pin, ``clk`` included, is its
``max_transition`` in the Liberty view, so a chip that drives a pin more
slowly is flagged by its slew check. No Liberty attribute holds the smallest
edge, so the chip must show that it drives no pin faster.

For the top, the largest edge is the one that sign-off's driving cell
(``sg13g2_buf_4``, itself driven at zero transition) gives at the pin with
the block's extracted input net. The smallest is the fastest edge that a
chip can give. That is the kit's strongest buffer, ``sg13g2_buf_16``, driven
at the smallest input transition of its tables (0.0186 ns) and driving the
same net. At the lightest pins ``sg13g2_buf_4`` gives a fall up to 1.3 ps
faster still, and there its edge is the smallest. Each pin's four figures
(rise and fall, largest and smallest) are in ``mce_top_CORNER_transitions.tsv``.

.. list-table:: top input transition budgets, smallest / largest, ns, release 1.3
   :header-rows: 1

   * - ports
     - slow
     - typ
     - fast
   * - ``clk``
     - 0.068 / 0.247
     - 0.040 / 0.145
     - 0.025 / 0.084
   * - ``scan_clk``
     - 0.066 / 0.236
     - 0.039 / 0.138
     - 0.024 / 0.080
   * - ``in_*``
     - 0.023 / 0.032 to 0.040
     - 0.015 / 0.020 to 0.025
     - 0.011 / 0.013 to 0.016
   * - ``scan_in``
     - 0.023 / 0.033 to 0.042
     - 0.015 / 0.020 to 0.026
     - 0.011 / 0.014 to 0.017
   * - ``s_axi_*``
     - 0.022 / 0.028 to 0.051
     - 0.014 / 0.017 to 0.031
     - 0.010 / 0.012 to 0.020
   * - ``core_rst_n``, ``axi_aresetn``
     - 0.024 / 0.036 to 0.043
     - 0.015 / 0.022 to 0.027
     - 0.011 / 0.015 to 0.018
   * - ``scan_en``, ``test_mode``
     - 0.024 / 0.038 to 0.059
     - 0.016 / 0.023 to 0.038
     - 0.011 / 0.016 to 0.025

For the slice, the budget is the range measured at each pin on all four
instances in the built top, over both edges and the three modes, with
sign-off's parasitics, each end moved outward by 0.01 ps. The whole table is
``mce_slice_transitions.csv`` (``constraints/mce_slice/transitions_120mhz.csv``,
written by ``make transition-budget-120mhz``). ``make
check-transitions-120mhz`` reads every slice pin's transition in the top's
sign-off at each corner and fails on any outside the budget, and a chip that
places the slice itself must hold the same ranges.

.. list-table:: slice input transition budgets, smallest / largest, ns, release 1.3
   :header-rows: 1

   * - pins
     - slow
     - typ
     - fast
   * - ``clk``
     - 0.151 / 0.190
     - 0.122 / 0.155
     - 0.108 / 0.133
   * - ``rst_n``
     - 0.140 / 0.162
     - 0.088 / 0.106
     - 0.061 / 0.074
   * - ``vin_data``, ``vin_addr``
     - 0.146 / 0.696
     - 0.087 / 0.407
     - 0.057 / 0.236
   * - ``vin_valid``, ``vin_first``, ``vin_last``, ``vin_flush``
     - 0.165 / 0.543
     - 0.097 / 0.320
     - 0.064 / 0.185
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - 0.039 / 0.088
     - 0.025 / 0.055
     - 0.017 / 0.036
   * - ``bist_*``
     - 0.065 / 0.108
     - 0.040 / 0.068
     - 0.027 / 0.045

The ranges are those of each class, so a pin's own budget lies within them.
The largest edges at the slice's stream inputs are those of the top's long
wires from the distributor.

Files read by the chip
----------------------

The chip reads the block from the views folder of its release
(``build/views``, ``build/views_eco1`` or ``build/views_120mhz``). No file of
a folder reads a file outside it, so a folder can be moved whole and needs
no file of the project or of the sign-off installation.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - abstract
     - ``mce_top.lef``
   * - timing model by corner
     - ``mce_top_slow.lib``, ``mce_top_typ.lib``, ``mce_top_fast.lib``;
       in release 1.3 ``mce_top_CORNER_max.lib`` and
       ``mce_top_CORNER_min.lib`` for each
   * - transition budgets by corner, release 1.3
     - ``mce_top_CORNER_transitions.tsv``, and ``mce_slice_transitions.csv``
       for a chip that places the slice itself
   * - layout, the four slices merged
     - ``mce_top.gds``
   * - netlist
     - ``mce_top_flat.v``, and ``mce_top_flat_pg.v`` with supplies for LVS
       and power analysis, or ``mce_top.v`` with ``mce_slice.v``
   * - constraints by mode and corner
     - ``mce_top_MODE_CORNER.sdc``, modes func, shift and mbist, corners
       slow, typ and fast
   * - parasitics by corner
     - ``mce_top_CORNER.spef``, and ``mce_slice_CORNER.spef`` for each slice
       instance

The constraints are the effective SDC of the top's sign-off, written by
``write_sdc`` in the session of that mode and corner. Every value is
resolved, and each core_clk and scan_clk port delay is set against the
register clock pin nearest the mean clock arrival (``-reference_pin``). That
pin is chosen on the timed layout and differs by corner, so each corner has
a file of its own. It lies inside the block, so these files are read with the
netlist and not with the Liberty view. The slice has files of the same kinds
(``mce_slice_MODE_CORNER.sdc`` and so on) for timing a slice alone.

``write_sdc`` gives every value in the units of the session, and the sign-off
session sets ns, fF and kohm before writing. It adds no units command. The
kit's Liberty is in ns, pF and kohm, so a timer that took the library's units
would read the 20 fF output loads as 20 pF. Each file therefore begins with a
comment that names the units and the command that sign-off used::

    set_cmd_units -time ns -capacitance fF -resistance kohm

``set_cmd_units`` is an OpenSTA command and stays in effect after the file,
so a parent that goes on to read its own constraints sets its units again.
Another timer must be given capacitance in fF in its own way.

The subfolder ``source`` holds the project's SDC of both levels and
``grade.tcl`` with the release's period, for reference only. The file that
defines the reference pin search (``at_mean_arrival``) belongs to the
sign-off installation and is not handed over, so its ``source`` line is a
comment in these copies and they cannot be read as they stand. A parent
reads the effective SDC.

Power
-----

The block is fed on TopMetal2. Its grid ends in 68 straps, 10 um wide, that
run east to west across the whole die: ``VSS`` centred at y = 13.78 um and
every 60 um above, ``VDD`` at y = 43.78 um and every 60 um above, up to
2,023.78 um. Each strap ends flush with the east and the west edge. The
abstract gives each end as a 10 um square pin, with a 2 um pin shape at the
edge. The chip connects every strap at both ends.

The static drop limit of 3% a rail is shared as 1.5% for the slice and 1.5%
for the top. The top's analysis holds both ends of every strap at the ideal
supply, 5 um inside the die edge. Those feed points are the ``[power]``
sources of the top's sign-off configuration, generated from the final DEF by
``scripts/power_sources.py``. The chip's own drop up to the strap ends is not
part of these figures. Slice run 10 and top run 6 give 0.099% for the slice
and 0.248% for the top, 0.347% in all.

Release 1.2 has the same straps and feed points. Its grid is kept, while its
currents rise with the clock by a factor of 1.042, which would put release
1.0's figures at about 0.103% and 0.258%. Its own drop, from its sign-off
runs and the IR-drop split of ``make checks-120mhz``, and its power are
given in ``runs/grade_120_record.rst``.

TopMetal2 at the boundary
-------------------------

The kit's rule TM2.bR keeps TopMetal2 shapes 5 um apart wherever one of them
is wider than 5 um and they run side by side for more than 50 um. Every strap
of the block is 10 um wide, so the rule holds between any strap and any chip
TopMetal2 shape that runs beside it for more than 50 um.

* North edge: the top strap (``VDD``) ends 4.86 um below the edge, so chip
  TopMetal2 that runs along the north edge for more than 50 um must stay
  0.14 um outside the die.
* South edge: the bottom strap (``VSS``) ends 8.78 um above the edge, which
  needs no clearance outside the die.
* East and west edges: the straps end at the edge, 20 um apart and
  alternating ``VSS`` and ``VDD``. A chip feed that continues a strap in line
  keeps 20 um from its neighbours. A TopMetal2 ring or strap running north to
  south along these edges would short the two supplies and cannot abut them.

The block's own layout holds the rule. On top run 6
``scripts/check_tm2_spacing.py`` reads 3,894 TopMetal2 polygons, 68 of them
wider than 5 um, and finds no place under 5 um with over 50 um of parallel
run. The chip repeats the check on its merged layout.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - supply
     - pins
     - blockage in the abstract
   * - ``mce_top``
     - Metal2 to TopMetal1
     - Metal1 rails, TopMetal1 straps in the spine, TopMetal2 over the die
     - Metal2, Metal3 and TopMetal1 at the die edge, supplies on TopMetal2
     - Metal1 to TopMetal2 over the die, up to 3.15 um below the north edge
   * - ``mce_slice``
     - Metal2 to Metal5
     - Metal1 rails, Metal5 and TopMetal1 straps
     - Metal3 and Metal4 at the die edge, supplies on TopMetal1
     - Metal1 to TopMetal1 over the die

The chip routes nothing over the block, and reaches it only at its pins and
strap ends. The top routes over the slices on TopMetal2 alone, with its
supply straps, which join the slices' TopMetal1 pins. The channel between
the west and east slices is 39.84 um wide and holds no logic, only routing
and the repeaters and clock buffers that its wires need.

On top run 6 the sign-off run counts 3,119.5 um of signal wire on
TopMetal1. The clock inputs ``clk`` and ``scan_clk`` take 2,070.8 um of it
up the channel, and the router placed the other 1,048.7 um on eight further
nets (lengths by net from the final DEF). ``scripts/check_channel.py`` finds
no logic cell in either channel.

Slice placements
----------------

.. list-table::
   :header-rows: 1

   * - instance
     - lane
     - position
     - orientation
     - origin, um
   * - ``u_slice0``
     - 0
     - south-west
     - R0
     - 60.00, 37.80
   * - ``u_slice1``
     - 1
     - north-west
     - MX
     - 60.00, 1,141.56
   * - ``u_slice2``
     - 2
     - south-east
     - R0
     - 2,209.44, 37.80
   * - ``u_slice3``
     - 3
     - north-east
     - MX
     - 2,209.44, 1,141.56

Each slice measures 2,109.6 x 850.5 um. On slice run 10 and top run 6 the
slice's port budgets hold at all four placements in func, shift and mbist at
every corner. The smallest margin is 0.012 ns, on the minimum of
``vout_data`` at ``u_slice2`` at fast, against the budget of -0.05 ns. The
hand-off views document gives the check and its figures (Gauze-MCE hand-off
views, section Slice budgets at the four placements).

The slice of release 1.2 has the same budgets in ns (2.0 ns on ``vin_*``,
2.2 ns and -0.05 ns on ``vout_*``, 4.0 ns on the spine pins and on the scan
pins outside shift, 25 ns in shift). ``constraints/grade.tcl`` derives them
and holds them apart from the period, and ``make views-120mhz`` runs
``handoff-placements`` on the release 1.2 layouts at 8.333 ns. The slice
placements and the outline of both levels equal those of release 1.0, which
``make floorplan-120mhz`` checks on the final DEF of each level and the
slice abstract (Own sign-off checks, section Floorplan equality).

Test
----

``test_mode`` selects ``scan_clk`` at the clock root and takes every reset
from its pin. ``scan_en`` shifts the 18 chains, ``scan_in[17:0]`` to
``scan_out[17:0]``: chains 0 to 15 belong to the slices (four each, slice
``s`` on bits ``4s`` to ``4s+3``) and chains 16 and 17 to the top. MBIST is
started over AXI4-Lite with the stream disabled (Gauze-MCE interface, section
Register map).

Figures of the runs
-------------------

The figures of these notes come from the sign-off runs of slice run 10 and
top run 6, made by ``make signoff`` on commit 93dec7a, the run of record
of release 1.0. Of release 1.1's run of record only the flat timing on the
kit's Liberty is given here (section Timing views in a chip). Its
layouts keep the outline and the placement of release 1.0, but its slacks,
drop, power and wire length come from its own sign-off runs
(``mce_slice_eco1`` and ``mce_top_eco1``) and may differ from the figures
below. None of the figures below applies to releases 1.2 and 1.3, whose
figures are given in ``runs/grade_120_record.rst`` and
``runs/release_13_views.rst``, and whose clock arrivals differ from those in
section Clocks. The figures of sections Transition budgets and Timing views
in a chip come from the run of record of release 1.3 (commit 8df349d) where
no other run is named.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mce_slice``
     - ``mce_top``
   * - outline
     - 2,109.6 x 850.5 um
     - 4,356.96 x 2,033.64 um
   * - setup slack, slow, func
     - +0.360 ns
     - +0.221 ns
   * - hold slack, fast, func
     - +0.028 ns
     - +0.100 ns
   * - setup slack, slow, shift
     - +18.792 ns
     - +0.657 ns
   * - hold slack, fast, shift
     - +0.028 ns
     - +0.033 ns
   * - static IR drop
     - 0.099%
     - 0.248%
   * - power, workload at 115.2 MHz
     - 55.6 mW
     - 235.4 mW with four slices
   * - wire length
     - 1,149,946 um
     - 1,039,344 um
