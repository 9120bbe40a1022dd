120 MHz grade: closure runs
===========================

The grade is the release 1.1 RTL laid out anew at a core period of 8.333 ns by
release 1.0's rules (``make slice-120mhz top-120mhz``). Synthesis ran against
8.333 ns and gave 32,235 cells for the slice (release 1.0: 31,826 against
8.68 ns). No RTL change was needed: the first placed and routed slice met
setup with +0.306 ns at sign-off, so the rotator's three cycles stand and the
latency table is the same for both grades. Each run below decided something.
Runs were made with the layout stages at 8 threads.

Slice run 1: outline and one SRAM address pin
---------------------------------------------

The first slice met every slack item at sign-off (setup +0.306 ns, hold
+0.029 ns, 58.3 mW), and failed three checks::

    FAIL  antenna      0 of 1 items passed
    FAIL  electrical   22 of 28 items passed
    FAIL  goals        0 of 1 items passed

Both the antenna and the electrical items name one net, the slow-corner slew
at ``u_ref/u_macro/B_ADDR[5]`` and its Metal3 ratio::

    u_ref/u_macro/B_ADDR[5]                 0.595200    0.829581   -0.234381 (VIOLATED)
      Cumulative area ratio:  214.84
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

The hold ECO's slew repair had put a buffer (``u_ref/wire15375``, buf_1) at
x = 719.5 um, 20 um from its driver and 370 um from the pin at x = 350.6 um,
so a buf_1 drove the whole wire. The stage's slew margin of 25% does not help
where legalization moves the new buffer away from the point that repair chose.
The fix is a stage after the hold ECO (``flow/mce_slice/slew_eco.tcl``). It
extracts the routed slice and lists pins over their slew limit and gates over
their antenna ratio. A listed driver is upsized in place and a listed gate
gets a diode beside it, only those cells are legalized and only their nets
are routed again. With nothing listed, the database is passed on as it is.
On run 1's database it upsized the buffer to buf_8, placed one diode, and a
second extraction listed nothing. On release 1.0's hold ECO database it
listed nothing, so release 1.0 is unchanged.

The goal was the die area: 1,802,189 um2 against 1,800,000 um2. The slice
floorplan sized its core from the netlist's area at 52%, and the grade's
netlist asked for 223 rows where release 1.0's had asked for 222, which also
made the top 7.56 um taller (8,893,427 um2 against 8,890,000 um2) and moved
every pin north of the slices. The grade must keep release 1.0's outline, so
the core is now fixed at 222 rows, and the rows that 52% would ask for are
reported (223 for the grade). The floorplan of release 1.0 written before and
after this change is the same, byte for byte.

Top run 1: the shift-mode reset bound
-------------------------------------

On slice run 1's views the first top missed one endpoint at sign-off::

    setup/shift/slow_1p08V_125C  -0.14494 ns (at least 0), axi_aresetn to
      u_regfile.s_axi_rdata[2]$_SDFFE_PN0P_/D; 1 of 3215 endpoints miss

This is the bound of one core period on the reset pins, which in shift mode
reaches the read data registers' synchronous reset through the bypass mux
and the AXI reset tree (7.98 ns of wire-bound path, 14 repeaters before the
mux). The flow's own session timed the same path at 7.55 ns, +0.30 ns. The
two parasitic files carry the same values, and sign-off's slow corner differs
only in its header::

    *C_UNIT 1.12 PF

so sign-off times the slow corner with 12% more capacitance than the flow's
extraction, and wire-bound paths read up to 0.43 ns slower there. The fix is
a stage after the antenna ECO (``flow/mce_top/timing_eco.tcl``). It extracts
the routed top, scales the capacitance as sign-off does, and times setup in
func, shift and mbist at the slow corner. Only where that misses, it repairs
with the flow's SDC, legalizes the new and resized cells, and routes their
nets again. Its check read -0.1449 ns on top run 1, as sign-off did. Its
repair resized four cells, routed clean, and its second check read +0.100 ns
in shift. On release 1.0's antenna ECO database it read func +0.293 ns and
shift +0.657 ns, no miss, so release 1.0 is unchanged.

Slice run 2 and top run 2: the grade as built
---------------------------------------------

Slice run 2 is the slice with the held outline and both new stages. The slew
stage listed ``u_ref/u_macro/B_ADDR[0]``, upsized its long-wire buffer
(``u_ref/wire15760``, buf_1 to buf_8) and left nothing listed. Top run 2 on
its views needed no timing repair (func +0.207 ns, shift +0.443 ns in the
stage's check), so its stage passed the database on. Both levels signed off.
Their outlines, pins, pin order and macro placement equal release 1.0's
(``make floorplan-120mhz``: 126 slice pins, 3 SRAMs and the slice LEF; 468
top pins and 4 slices).
