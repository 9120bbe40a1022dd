Hand-off views
==============

Gauze-MCE is handed over at two levels. ``mce_slice`` is the hardened
partition that stands four times in the top as ``u_slice0`` to ``u_slice3``,
and ``mce_top`` is the block that chip integration places. Every view is
written from the final routed database of its level, and ``make views``
collects them in ``build/views``. The GDS of ``mce_top`` already contains the
slice layout. The flat netlist is ``mce_top.v`` read together with
``mce_slice.v``, which defines the module of the four slice instances.

Files
-----

.. list-table::
   :header-rows: 1

   * - file in ``build/views``
     - contents
     - make target
     - corner or mode
   * - ``mce_slice.gds``
     - slice layout with the SRAM macros
     - ``slice-gds``
     -
   * - ``mce_slice.v``
     - slice netlist, without supply connections
     - ``slice-final``
     -
   * - ``mce_slice.spef``
     - slice parasitics
     - ``slice-final``
     - nominal RC
   * - ``mce_slice.lef``
     - slice abstract, pins and blockages
     - ``slice-views``
     -
   * - ``mce_slice_slow.lib``, ``mce_slice_typ.lib``, ``mce_slice_fast.lib``
     - slice timing model, cell ``mce_slice``
     - ``slice-views``
     - slow, typical, fast
   * - ``mce_slice_func.sdc``, ``mce_slice_shift.sdc``, ``mce_slice_mbist.sdc``
     - slice constraints
     - ``views`` (copied)
     - function, shift, MBIST
   * - ``mce_slice_interface.sdc``
     - slice port budgets and environment, read by the three above
     - ``views`` (copied)
     - every mode
   * - ``mce_slice_pins.csv``
     - slice pin order
     - ``pin-orders``
     -
   * - ``mce_slice_budgets.csv``
     - slice port budgets
     - ``port-budgets``
     - function
   * - ``mce_top.gds``
     - top layout with the four slices merged
     - ``top-gds``
     -
   * - ``mce_top.v``
     - top netlist, without supply connections
     - ``top-final``
     -
   * - ``mce_top.spef``
     - top parasitics, slices excluded
     - ``top-final``
     - nominal RC
   * - ``mce_top.lef``
     - top abstract, pins and blockages
     - ``top-views``
     -
   * - ``mce_top_slow.lib``, ``mce_top_typ.lib``, ``mce_top_fast.lib``
     - top timing model, cell ``mce_top``
     - ``top-views``
     - slow, typical, fast
   * - ``mce_top_func.sdc``, ``mce_top_shift.sdc``, ``mce_top_mbist.sdc``
     - top constraints
     - ``views`` (copied)
     - function, shift, MBIST
   * - ``mce_top_pins.csv``
     - top pin order
     - ``pin-orders``
     -
   * - ``mce_top_budgets.csv``
     - top port budgets
     - ``port-budgets``
     - function

The corners are those of the standard cell Liberty: slow at 1.08 V and
125 C, typical at 1.20 V and 25 C, fast at 1.32 V and -40 C. Both SPEF files
come from the flow's own OpenRCX extraction at nominal RC, and the Liberty
views of all three corners are written from them. The sign-off command
extracts its own slow and fast RC corners and does not read these two files.

``top-views``, ``pin-orders`` and ``port-budgets`` read the routed databases
as they stand and never start the flow, so they are written again on every
call. The top's LEF and Liberty are written to ``build/mce_top/views`` and
copied by ``views``. The two CSV targets write straight into
``build/views``. All of them take the build folders from ``TOP_BUILD``,
``SLICE_BUILD``, ``TOP_SLICE_VIEWS`` and ``BUILD``.

Timing models
-------------

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session
that holds one corner only, with clocks propagated and no driving cell on the
inputs. A session with several corners gives the fast view the slow corner's
clock-to-output delay, and a driving cell would be counted into every input
arc.

The slice view is written from the slice's flow constraints with core_clk
alone. These leave ``scan_en`` and ``test_mode`` free, so the view carries
the scan arcs next to the functional ones. The top view
is written from the top's functional constraints with each slice timed by its
own Liberty view of the same corner. ``write_timing_model`` relates an arc
only to a clock defined on an input port, so the session removes ``axi_clk``
and ``axi_clk_out`` and times core_clk through the AXI clock gate. Every arc
of the top view is therefore related to ``clk``, including those of the
AXI4-Lite ports and of ``axi_clk_out``. A parent that times the AXI4-Lite
interface against ``axi_clk_out`` creates that clock again on the pin.

The following ports of the top view carry no arc, because they reach no
register in function mode or are driven by a constant:

* ``scan_clk``, ``scan_en`` and ``test_mode``
* ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` (ignored address bits)
* ``s_axi_wdata[31:3]`` and ``s_axi_wstrb[3:1]`` (no register bit behind
  them)
* ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``

``flow/mce_top/views.tcl`` stops, and keeps no file, when a written view
lacks the cell ``mce_top``, any signal port of the top, or a setup and hold
arc (inputs) or clock-to-output arc (outputs) related to ``clk`` on the
stream ports, the AXI4-Lite handshake ports or ``axi_clk_out``.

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
   * - ``layer``
     - metal layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape, from the lower left corner of the die
   * - ``order``
     - position along the side from 1, west to east on the north and south
       sides and south to north on the east and west sides

The slice file describes the slice in R0, as placed south of the spine.
``u_slice1`` and ``u_slice3`` are placed MX north of the spine, so their
north and south sides swap and their ``y`` is mirrored. The script fails on a
pin that touches no edge or two, on a pin without a placement, on a die that
is not a rectangle or does not match the LEF, on a missing file and on a
level without signal pins.

Port budgets
------------

``scripts/port_budgets.tcl`` links the final netlist of a level in OpenSTA,
reads its functional constraints and takes the port delays back from
``write_sdc``. The slice budgets come from the slice's flow constraints with
the abstract-view setting, which are the budgets that the top must meet at
every slice in all four placements. The top budgets come from its functional
constraints. The shift-mode budgets of the scan ports stand in the shift
constraints of each level and are not in these files.

.. list-table::
   :header-rows: 1

   * - column
     - contents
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
a budget. They are listed
as ``static`` with the case analysis or bound that the constraints give
them. ``scan_clk`` is listed as a clock of the shift mode. Every other port
without a budget stops the script, as do a constraint line that it cannot
read, a missing netlist and a level without any budget.
