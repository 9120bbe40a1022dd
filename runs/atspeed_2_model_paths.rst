Cell delays in the at-speed runs without conditional paths
==========================================================

The at-speed runs carry every cell's delays from the SDF into the kit's
cell models through ``$sdf_annotate``, one IOPATH for each pin pair, in
which the conditional arcs of the pair are folded into the latest (slow
corner) or the earliest (fast corner). In 17 cell types the kit's models
declare these arcs as edge-sensitive paths under ``if`` conditions, plus an
``ifnone`` path for the remaining states. Icarus Verilog 13 drops every
``ifnone`` path with an edge, which gave 68 lines like this one in each
compile log::

    cells.v:574: sorry: ifnone with an edge-sensitive path is not supported.

A conditional path whose condition is false, or x, is not used either. When
the other inputs of a cell were in one of the states that only the
``ifnone`` path covers, no path was left, and the output followed the input
with no delay although the SDF gave one. This shortened the scan-shift path
to ``u_slice3/u_kernel_buffer.out_voxel[12]$_DFFE_PP_`` by 0.141 ns at the
fast corner and moved its D change to 2 ps before the capturing edge (see
*Two open causes on the run of record*, section *Scan-shift D change at
out_voxel[12]*).

Fix
---

``scripts/atspeed_sim.py`` now writes its run-time copy of the cell models
with one unconditional path for each edge of every pin pair that has an
``if`` or ``ifnone`` path, for example::

    (posedge B1 => (Y : B1)) = (0.0,0.0);
    (negedge B1 => (Y : B1)) = (0.0,0.0);

in place of the six paths of that pair in sg13g2_a22oi_1. Pin pairs without
conditions are copied unchanged. The rewrite touches 34 pin pairs in the 17
cell types, and the copy is refused if a conditional path is left or fewer
than 17 types were rewritten. The SDF files of the run already hold one
IOPATH per pin pair with no COND, so each unconditional path takes exactly
the folded delay. Icarus answers a COND entry with ``SDF WARNING: COND not
supported`` and ignores it, whatever the model, so the folding stays. The
compile step no longer accepts the ``sorry`` line for ``ifnone`` paths, so a
copy that loses a path again stops the run before simulation.

Small experiments with Icarus 13 gave the following, with an IOPATH
without COND or edge in each case:

.. list-table::
   :header-rows: 1

   * - path in the model
     - delay in simulation
   * - ``ifnone`` with an edge
     - dropped at compile time, none
   * - ``if`` with an edge, condition false or x
     - none
   * - ``if`` or ``ifnone`` without an edge
     - the IOPATH value
   * - unconditional, with or without an edge
     - the IOPATH value

The scan flops of the netlist (sg13g2_sdfrbpq_1 and _2) have their CLK to
Q arcs under ``if (SCE == 1'b1)`` and ``if (SCE == 1'b0)``, with an
``ifnone`` path for SCE at x, so they gave no CLK to Q delay only while SCE
was unknown. The kit's sg13g2_sdfrbp and sg13g2_sdfbbp types have an
``if`` path only for SCE high, so their functional capture had no delay at
all. These types are not in the netlist. In the copy, CLK to Q has a path
for both clock edges, as the kit's ``ifnone`` paths have. Q changes only on
the rising edge or an asynchronous input, so the falling-edge path does not
change a delay.

Test
----

``scripts/atspeed_paths_test.py`` writes the copy as the runs do and
simulates each of the 12 gate types with conditional paths alone. Every
input is toggled both ways in every state of the other inputs, and wherever
the output moves, its delay must equal the IOPATH of that pin pair within
0.2 ps. Every input must move the output at least once. Both sg13g2_sdfrbpq
types capture D and SCD with SCE at 0 and 1, capture with SCE at x and D
equal to SCD, and are reset. Each cell is annotated from a file in the form
the runs use, with different delays for each pin pair. The test also fails
on a ``sorry`` line from the compiler and on an SDF warning. It takes under
a second::

    python3 scripts/atspeed_paths_test.py --out build/atspeed/paths_test

``--models`` points it at another copy. On the copy from the run of record
it fails with 28 misses, each with no delay at all, among them the states of
the traced path::

    MISS sg13g2_o21ai_1 B1 to Y with A1 A2 B1 now 101, Y 1 to 0: 0.0000 ns, SDF 0.1900 ns
    MISS sg13g2_a22oi_1 B1 to Y with A1 A2 B1 B2 now 0011, Y 1 to 0: 0.0000 ns, SDF 0.1860 ns
    MISS sg13g2_sdfrbpq_1 CLK to Q with SCE x, D and SCD 1: 0.0000 ns, SDF 0.2320 ns
    atspeed_paths_test: 300 delays measured on 14 cell types, 28 misses
    FAIL 68 paths dropped by iverilog, ...

.. list-table::
   :header-rows: 1

   * - cell
     - misses, copy of the run of record
     - misses, new copy
   * - sg13g2_a22oi_1
     - 12
     - 0
   * - sg13g2_a221oi_1
     - 8
     - 0
   * - sg13g2_o21ai_1
     - 4
     - 0
   * - sg13g2_sdfrbpq_1 and _2 (SCE at x)
     - 4
     - 0
   * - the other 9 types
     - 0
     - 0

On the new copy all 300 delays match. A copy in which sg13g2_xor2_1 ignores
B was also run, and the test reported that B never moved X.

Traced case
-----------

The fast-corner scan shift on the run of record (slice run 10, top run 6)
was repeated with the new copy and otherwise the same compiled sources as
the run of record (netlist copy, per-cell SDF files, checkers and stimulus),
with the trace's monitor on the flop and a dump of slice 3 from 61,960 to
61,975 ns. The bench stops after 1,242 of the 1,390 shift cycles, at
62,100 ns, and the simulation took 20 minutes. The monitor now finds no edge
with a D change less than 0.2 ns before it::

    TRACE 0 clock edges with a D change less than 0.2 ns before
    ATSPEED CHECKS 11107 cells checked (10954 flops, 153 clock gates), 12 timed macros, 0 violations, 0 before the resets were released

.. list-table:: Cycle 1239, times after the scan_clk edge (ns)
   :header-rows: 1

   * - point
     - static timing, no derate
     - simulation, old copy
     - simulation, new copy
   * - launching flop CLK
     - 1.160
     - 1.161
     - 1.161
   * - word_q[12] Q
     - 1.295
     - 1.296
     - 1.296
   * - ``_38986_/Y`` (a22oi_1, B1)
     - 1.339
     - 1.296
     - 1.339
   * - ``_38990_/X`` (a21o_1, A1)
     - 1.411
     - 1.368
     - 1.411
   * - ``_38991_/Y`` (o21ai_1, B1)
     - 1.460
     - 1.368
     - 1.460
   * - ``_38992_/Y`` (a21oi_1, A1)
     - 1.508
     - 1.417
     - 1.509
   * - D (``_39041_/Y``, a22oi_1, B1)
     - 1.557
     - 1.417
     - 1.558
   * - capturing flop CLK
     - 1.473
     - 1.419
     - 1.419
   * - D change against the capturing edge
     - +0.084
     - -0.002
     - +0.139

The data path now agrees with static timing within 1 ps at every point. D
changes after the capturing edge, as static timing has it. The capturing
clock still arrives 54 ps before the static figure, because the simulation
takes the earliest delays of the clock tree, where static timing uses the
latest for the capturing side of a hold check. The static-timing and
old-copy columns are taken from the trace, whose simulation ran the whole
shift on the same inputs. The 1,243 words read from scan_out up
to the stop equal those of the run of record.

Running it
----------

The traced run is in ``build/h_paths/trace_fast``. It compiles the new copy
with the netlist copy, ``checks.sv`` and ``annotate.sv`` of
``build/record_atspeed/atspeed/shift_fast_1p32V_m40C``, a copy of that
folder's ``scan_tb.sv`` with the shorter loop and the trace's
``trace_monitor``, using the iverilog options of ``scripts/atspeed_sim.py``.
``build/h_paths/path_times.py`` lists the changes of the path's nets in the
dump for the table above.

Not rerun
---------

* The at-speed runs of record (``mbist``, both ``mbist_fault`` runs and the
  full scan shift, at both corners) were made with the old copy and were not
  repeated. Their results in *At-speed MBIST and scan shift with
  back-annotated delays* therefore predate this fix.
* The shift was run only at the fast corner and only to cycle 1,241, and
  only the flop of the traced case was monitored. How many other edges the
  fix moves was not counted.
* ``scripts/atspeed_sim.py`` itself was run on the run of record's
  fast-corner SDF only through its compile step. The compile passed the
  stricter check with no ``sorry`` line, and the shift was then stopped by
  a 5 s limit, so that run counts as failed.
* The test exercises the 12 gate types and both sg13g2_sdfrbpq types. The
  other three flop types with conditional paths (sg13g2_sdfrbp_1,
  sg13g2_sdfrbp_2 and sg13g2_sdfbbp_1) get the same rewrite but are not
  simulated, and gate inputs at x are not tried.
* The copy's precision is 1 ps, so an SDF figure in 0.1 ps steps is rounded
  to the nearest ps (0.1983 ns runs as 0.198 ns in a trial of the test).
