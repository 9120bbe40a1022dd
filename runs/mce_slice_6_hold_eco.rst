mce_slice run 6: slew and hold repair on the routed slice
=========================================================

Runs 4 and 5 showed that slew and hold repaired on global-route parasitics do
not hold on the routed wires. A stage was added between detailed routing and
fill (``flow/mce_slice/hold_eco.tcl``). It reads the routed database with the
parasitics that OpenRCX extracted from it, runs ``repair_design -slew_margin
10`` and ``repair_timing -hold -hold_margin 0.05``, locks every other cell
while the new and resized ones are legalized, removes the wires of their nets
and routes those again. Detailed routing now writes that extraction
(build/mce_slice/route.spef) right after the database. In this run the
database of run 5 was used, with the extraction that its final stage had
written, since the fill cells carry no signal net.

Repair found one slew and one fanout miss and buffered both nets, and put 3
hold buffers on the vin_addr inputs::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0035] Found 1 fanout violations.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.

Rerouting took 237 s on 8 threads. Its first pass reported 189 violations, and
the fourth pass none, with no antenna miss.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - setup, flow after routing, slow (ns)
     - 0.65
     - 0.65
   * - hold, flow after routing, slow / fast (ns)
     - 0.17 / 0.01
     - 0.25 / 0.05
   * - setup at sign-off, slow (ns)
     - 0.446
     - 0.447
   * - hold at sign-off, slow / fast (ns)
     - 0.28 / -0.0057
     - 0.28 / 0.034
   * - worst macro pin slew at sign-off, slow (ns, limit 0.5952)
     - 0.6184
     - 0.5507
   * - macro tap, slow / fast (ns)
     - 0.999 / 0.430
     - 0.998 / 0.430
   * - worst macro input hold, slow / fast (ns)
     - 0.50 / 0.23
     - 0.50 / 0.23

Sign-off
--------

``signoff run signoff/mce_slice.toml -j 8`` gave ``SIGNOFF OPEN`` in 17
minutes, with 26 checks passing and the three open ones listed in
signoff/pending::

    PASS  electrical   28 of 28 items passed, 224 s
    PASS  slack        63 of 63 items passed, 224 s
    OPEN  gatesim      2 of 24 items passed, 402 s
    OPEN  rtl          7 of 8 items passed, 452 s
    PASS  drc          3 of 3 items passed, 952 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN mce_slice (not signed off): 26 passed; open: gatesim, rtl, record; not applicable: frozen, rebuilt, levels, goals, faults

The worst setup path now runs from u_kernel_buffer.out_bypass to
u_rotator.real_low_q[20], and the worst hold is vin_addr[7] to in_addr_q[7]
at the fast corner. None of the open items depends on the layout. The
gate-level runs fail from random register contents on the synthesized netlist
too, at the lockstep assertion of rtl/mce_top.sv (line 299), 4 ns into the
run. The rtl item is the design description's synchronous rst_n against the
slice's asynchronous reset. The record item wants a first recorded run.

After the bench held its assertions off until both resets had acted and the
design description called rst_n asynchronous, ``signoff run
signoff/mce_slice.toml --only gatesim,rtl`` was repeated on the same final
netlist. All 24 gate-level runs and the RTL comparison passed, and both checks
failed only on their pending rows, which were then removed::

    FAIL  rtl          7 of 8 items passed, 100 s
            fail pending/sync/rst_n: nothing fails under the pending row mce_slice:rtl:sync/rst_n: remove the row
    FAIL  gatesim      24 of 25 items passed, 119 s
            fail pending/*: nothing fails under the pending row mce_slice:gatesim: remove the row

The record item is the only one left open. A whole run after these changes
was not made.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, cell area without macros
     - 32,982, 464,156 um2
   * - utilization (cells and macros over the core)
     - 49.3% (specification 52%)
   * - hold cells (all sg13g2_dlygate4sd3_1)
     - 193 (176 after the tree, 14 at global route, 3 here)
   * - wire, vias
     - 1,155,083 um, 201,585
   * - clock latency, slow
     - 1.79 ns
   * - clock skew, port skew
     - 0.67 ns, 0.38 ns (at most 0.5)
   * - clock pin slew, typical
     - 66 ps (at most 150)
   * - static IR drop
     - 0.088% (limit 1.5%)
   * - power on the workload
     - 55.1 mW
   * - DRC markers, router violations, LVS
     - 0, 0, passed

The views (LEF and Liberty at the slow, typical and fast corners) were
written from this database, one corner a session, from the flow's constraints
without driving cells.

Not checked here
----------------

The full chain from a clean folder was not run through make after this
change. The route.spef that detailed routing now writes was not produced by a
run, and the stage read the final extraction of run 5 in its place. The kit's
strict antenna deck was not run on the GDS. The top has not read these views.
