Two open causes on the run of record
====================================

Two causes were left open on release 1.0: the change of D at
``u_slice3/u_kernel_buffer.out_voxel[12]$_DFFE_PP_`` 2 ps before its clock
edge in the fast-corner scan shift with back-annotated delays, and the load
of the top's ``_1264_`` (sg13g2_nor2b_1) on the u_slice1 BIST fail return
path, 96 fF on top run 6 against 52 fF on top run 5. Both were traced on the
run of record (slice run 10 and top run 6, commit 93dec7a), using the
sign-off folders of that checkout. Top run 5 was taken from its sign-off
export, ``build/signoff/mce_top`` as written at the end of that run
(final.odb, final.def, final.v and the SPEF of both corners), with the slice
of run 9, which equals run 10 byte for byte apart from the SPEF date line.
The development at-speed runs on top run 5 in ``build/atspeed`` gave the
netlist copy, SDF and bench of the flagged run. Everything generated is in
``build/h_trace``, and no design, flow or check file was changed.

Scan-shift D change at out_voxel[12]
------------------------------------

The change comes from the kernel buffer's read multiplexer. The launching
flop is ``u_slice3/u_kernel_buffer.g_entry[35].word_q[12]$_DFF_P_``
(sg13g2_sdfrbpq_1), clocked through the entry clock gate
``g_entry[35].u_entry_gate.u_gate`` (sg13g2_slgcp_1) on the slice's ``clk``
tree. Its Q passes five gates to D: ``_38986_`` (a22oi_1, B1 to Y),
``_38990_`` (a21o_1, A1 to X), ``_38991_`` (o21ai_1, B1 to Y), ``_38992_``
(a21oi_1, A1 to Y) and ``_39041_`` (a22oi_1, B1 to Y). The capturing flop
sits on the ``clk_regs`` tree behind the five ``clock_delay`` buffers, so
its clock arrives about 0.3 ns after the launching flop's. Of the 47 start
points in the fanin of D (the 38 ``g_entry[*].word_q[12]``, the six
``read_pointer_q``, ``draining_q``, ``u_sincos.step_q[4]`` and the flop
itself), this path is the earliest, with ``g_entry[34]`` 0.4 ps behind it.

Static timing was run in the shift mode at the fast corner, with the flat
netlists and SPEF loaded and constrained by sourcing the flat timing check
unchanged. With the sign-off derates, uncertainty and pessimism removal the
hold check of D is met on both top runs::

    Startpoint: u_slice3/u_kernel_buffer.g_entry[35].word_q[12]$_DFF_P_
    Endpoint: u_slice3/u_kernel_buffer.out_voxel[12]$_DFFE_PP_
      1.1018 ^ u_slice3/u_kernel_buffer.g_entry[35].word_q[12]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      1.2304 ^ u_slice3/u_kernel_buffer.g_entry[35].word_q[12]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      1.4794 ^ u_slice3/u_kernel_buffer.out_voxel[12]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
      1.5467 ^ u_slice3/u_kernel_buffer.out_voxel[12]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
               0.0500    1.5967   clock uncertainty
              -0.0625    1.5343   clock reconvergence pessimism
              -0.1054    1.4289   library hold time
                         0.0505   slack (MET)

Without derates and uncertainty, as the SDF has the delays, D changes 0.084
ns after the capturing edge at the earliest. The simulation was repeated at
the fast corner on both top runs with a monitor on the flop's pins and a
dump of slice 3's nets from 61,960 to 61,975 ns. Both runs show exactly one
edge in the whole shift with a D change less than 0.2 ns before it, in cycle
1239, which is the edge the checker of that time flagged on top run 5::

    TRACE clk rise 61971.4240 ns, D changed 0.0020 ns before, D now 1, SCE 1   (top run 5)
    TRACE clk rise 61971.4190 ns, D changed 0.0020 ns before, D now 1, SCE 1   (top run 6)

Tracing the dump back from D through the netlist copy finds the same path
and shows three of its five gates switching with no delay at all:

.. list-table:: Top run 6, cycle 1239, times after the scan_clk edge (ns)
   :header-rows: 1

   * - point
     - static timing, no derate
     - simulation
   * - launching flop CLK
     - 1.160
     - 1.161
   * - word_q[12] Q
     - 1.295
     - 1.296
   * - ``_38986_/Y``
     - 1.339
     - 1.296
   * - ``_38990_/X``
     - 1.411
     - 1.368
   * - ``_38991_/Y``
     - 1.460
     - 1.368
   * - ``_38992_/Y``
     - 1.508
     - 1.417
   * - D (``_39041_/Y``)
     - 1.557
     - 1.417
   * - capturing flop CLK
     - 1.473
     - 1.419
   * - D change against the capturing edge
     - +0.084
     - -0.002

The launching clocks agree within 2 ps. The kit's models of sg13g2_a22oi_1
and sg13g2_o21ai_1 declare their B1 arcs as edge-sensitive paths under
``if`` conditions, plus an ``ifnone`` path for the remaining states. Icarus
drops every ``ifnone`` edge-sensitive path ("sorry: ifnone with an
edge-sensitive path is not supported", 68 such lines in each compile log).
In this cycle the other inputs sat in exactly those remaining states (A1 =
A2 = 0 at both a22oi, A1 = 1 and A2 = 0 at the o21ai), so no path was left
and the output followed B1 at once. The SDF holds 0.0434, 0.0489 and 0.0485
ns for these three arcs, 0.141 ns in all. The rest of the difference is the
capturing clock, which the simulation takes from the earliest delays, where
the hold check uses the latest. On top run 5 the figures are the same within
5 ps (hold slack +0.0505 ns, D at +0.084 ns without derates).

The change is therefore not a defect. At the fast corner D moves about 0.08
ns after the capturing edge, later than the hold window, which closes 0.105
ns before the edge, and static timing meets the hold of D with +0.0505 ns
under the sign-off constraints. This matters in the capture cycles, where
SCE is low and D is selected. The 2 ps figure is a flaw of the at-speed
simulation. In its cell models 17 cell types carry ``ifnone`` edge paths,
and these types make up 50,501 of the 141,416 standard cells in the netlist
copy. Such arcs make paths short, so the at-speed runs can show changes near
an edge that static timing does not have, and can miss setup failures. The
fix belongs in the run-time copy of the cell models that
``scripts/atspeed_sim.py`` writes. Every conditional and ``ifnone`` edge
path of a pin pair would be turned into one plain path, such as
``(B1 => Y) = (0.0, 0.0);``, since the SDF already folds the conditional arcs into one IOPATH
per pin pair. The at-speed runs would then be repeated.

Load on the BIST fail return gate
---------------------------------

A walk back from ``u_mbist.slice_fail_q[5]$_SDFF_PN0_/D`` through the top
database finds the gate on both top runs::

    wire1413/X (sg13g2_buf_4) at (1965.60, 1039.50) on net net1412
      _1264_/Y (sg13g2_nor2b_1) at (1654.08, 1062.18) on net _0097_
        fanout1467/X (sg13g2_buf_1) at (1680.48, 963.90) on net net1466
        wire1695/X (sg13g2_buf_4) at (1408.80, 1099.98) on net net1694
          u_slice1/bist_fail[2] (mce_slice) at (60.00, 1141.56) on net bist_fail\[5\]

``_1264_`` gates the fail register's D. B_N carries the slice's fail bit,
and A carries net1466, which feeds ``_1265_``, the same gate of the next
bit, as well. Its output net ``_0097_`` has the same two loads on both runs,
and every cell on it sits at the same place:

.. list-table:: Loads of ``_0097_`` on top runs 5 and 6
   :header-rows: 1

   * - pin
     - cell
     - location (um)
     - pin capacitance, slow (fF)
   * - ``wire1413/A``
     - sg13g2_buf_4
     - (1965.60, 1039.50)
     - 3.1 to 3.8
   * - ``slice_antenna_532/A``
     - sg13g2_antennanp
     - (1964.16, 1039.50)
     - 0.2 to 1.9

The diode is one of those that the route stage puts beside every input of a
net with more than 150 um of half-perimeter. Top run 6's antenna ECO added
diodes only at ``hold3354`` and ``output1254`` and routed again only net3218
and net3223, so it did not touch this net. The route is also nearly the
same, 313 um of Metal3 with a 22 um Metal2 drop at the load end. What
changed is the Metal3 track. On top run 6 the detailed router put ``_0097_``
on the track at y = 1063.02 um, between ``_0098_`` (the output of
``_1265_``) at 1062.60 um and net1466 at 1063.44 um, for 259 um of its
run. On top run 5 it lay alone at 1061.76 um, with a free track between it
and ``_0098_``. The extraction turns the two neighbours into about 33 fF of
coupling each::

    top run 6                         top run 5
    *D_NET *98 0.0807154              *D_NET *98 0.0410573
    *98:12 *99:10 0.0293558           *98:10 *99:10 0
    *98:12 *3544:157 0.0291677        *98:10 *3544:127 0

Here ``*99`` is ``_0098_`` and ``*3544`` is net1466. Both files have a
``*C_UNIT`` of 1.12 pF, so the static timing reads these totals as 90.4 and
46.0 fF.

.. list-table:: ``_0097_``, mbist mode, slow corner, flat
   :header-rows: 1

   * - figure
     - top run 5
     - top run 6
   * - routed length (Metal3 + Metal2, um)
     - 334.8
     - 335.2
   * - neighbours on adjacent Metal3 tracks
     - none
     - ``_0098_`` and net1466, 259 um
   * - wire capacitance (fF)
     - 46.0
     - 90.4
   * - total capacitance (fF)
     - 51.5
     - 96.0
   * - slew at ``_1264_/Y`` (ns)
     - 0.741
     - 1.284
   * - delay of ``_1264_`` (ns)
     - 0.650
     - 1.065
   * - setup slack, bist_fail[2] to slice_fail_q[5] (ns)
     - +4.898
     - +4.323

The 96 fF and 1.28 ns are within the slow Liberty limits of the pin (0.3 pF
and 2.507 ns), at 32% and 51% of them, and the hop keeps 4.3 ns of setup
slack. The cell is not misplaced either, because its place is that of top
run 5. This is therefore not a defect, and no ECO is needed for release. Two
points remain. The slew is just above the 50% slew margin of the route
stage's ``repair_design``. That repair runs on placement estimates before
routing, and the top flow has no design repair after detailed routing, so no
repair sees coupling that comes from the track assignment. Also, 68% of the
net's capacitance is now coupling to two switching nets, one of them driven
by a sg13g2_buf_1, and the sign-off timing has no crosstalk analysis. A
block owner who wants the margin back would give ``_0097_`` a double-spacing
routing rule and route it again in the ECO stage, which would be expected to
bring it near the 52 fF of top run 5. Sizing ``_1264_`` up to sg13g2_nor2b_2
(same footprint class, 0.96 um wider) would also cut the slew. Neither was
tried.

Running it
----------

The sessions are in ``build/h_trace``. Each static timing session loads and
constrains the design by sourcing ``scripts/flat_timing.tcl`` unchanged and
then reports on the pins named above::

    FLAT_MODE=shift FLAT_CORNER=fast FLAT_OUT=... TRACE_OUT=... FLAT_TOP_NETLIST=... \
      FLAT_SLICE_NETLIST=... FLAT_TOP_SPEF=... FLAT_SLICE_SPEF=... \
      sta -no_init -no_splash -exit -threads 2 build/h_trace/shift_d2.tcl
    FLAT_MODE=mbist FLAT_CORNER=slow ... sta -no_init -no_splash -exit -threads 2 build/h_trace/nor2b_sta.tcl
    TRACE_DB=... openroad -no_init -exit build/h_trace/nor2b_query.tcl
    python3 build/h_trace/def_segments.py final.def _0097_ _0098_ net1466

The two simulations reuse the compiled sources of the at-speed shift runs on
top runs 5 and 6 with a copy of the bench that writes to ``build/h_trace``
and one added module, ``trace_monitor``. They took about 30 minutes each,
and ``build/h_trace/vcd_trace.py`` walks the dump back from D. In these sessions
the flat check's own summary gave a hold WNS of +0.021 ns in the shift mode
at the fast corner and +0.295 ns in the mbist mode at the slow corner (top
run 6).

Not checked
-----------

* How often the at-speed runs hit a zero-delay arc. Only this path was
  traced, and the model fix was not made or run.
* Crosstalk on ``_0097_``, since no tool in the flow computes it. The
  routing rule and the upsizing were not tried.
* The capture cycles of scan (SCE low) were timed statically only, since no
  capture pattern was simulated.
* Reports of several paths to one endpoint (``-endpoint_path_count`` above
  1) listed this path at -0.0119 ns with no reconvergence credit, while the
  single worst path and ``find_timing_paths`` for each start point give
  +0.0505 ns with a credit of 0.0625 ns. The figures above come from the
  single-path reports. Why the enumeration leaves out the credit was not
  looked into.
* The slow corner of the shift mode and the typical corner were not run for
  the first cause, and the hold side of the second was taken from the
  spine BIST record (+0.483 ns for the u_slice1 return crossing).
