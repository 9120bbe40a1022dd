At-speed MBIST and scan shift with back-annotated delays
========================================================

The sign-off command's gate-level runs are zero-delay. These runs repeat the
bench's MBIST runs at 8.68 ns and the scan shift of all 18 chains at a 50 ns
scan_clk on the complete final netlist, the top with its four slice
instances, with the delays of the sign-off extraction at the slow and the
fast corner. They were made on the run of record (slice run 10 and top run
6, commit 93dec7a), with the scripts as of commit f109b4a. Those scripts'
cell-model copy gave some arcs no delay in Icarus, which was found and fixed
later (``runs/atspeed_2_model_paths.rst``); these runs were not repeated
with the fix, and release 1.1's runs are in ``runs/eco_1_release_1_1.rst``::

    make atspeed-sdf atspeed-mbist-CORNER atspeed-shift-CORNER \
      CHECK_TOP_SIGNOFF=build/signoff/mce_top CHECK_SLICE_SIGNOFF=build/signoff/mce_slice \
      ATSPEED_JOBS=3 ATSPEED_TIMEOUT=7200

where the sign-off folders are those of the run of record's checkout. The
development runs on slice run 9 and top run 5 gave the same outcomes, and
their figures are given where they differ.

Delays
------

``scripts/sdf_write.tcl`` writes one SDF a corner, each in an sta session of
its own, from both final netlists, the top's SPEF and the slice's SPEF read
once for every slice instance, the kit's cell Liberty and the SRAM Liberty
(``fast_1p32V_m55C`` on the fast side, the nearest view the kit has). Ports
get the constraints' ``sg13g2_buf_4`` driver and 20 fF load. Every driver
with a load has parasitics, and the 612 without are unused inputs and dummy
clock loads. Each corner took about 75 s. The same session reads ``func.sdc`` and writes the mean arrival
of core_clk at the registers.

.. list-table::
   :header-rows: 1

   * - corner
     - SDF cells
     - interconnects
     - mean core_clk arrival (ns)
     - SRAM clock to DOUT (ns)
   * - slow_1p08V_125C
     - 123,932
     - 290,398
     - 2.980
     - 6.49 to 6.63
   * - fast_1p32V_m40C
     - 123,932
     - 290,398
     - 1.306
     - 2.36 to 2.40

The simulator is Icarus Verilog 13 with ``-gspecify``. Its SDF reader proved
unusable on this design in two ways. It searches a scope's whole member
list for every cell and every interconnect, so one slow-corner SDF had read
4 MB of 82 MB after 25 minutes. It takes every dot, slash and bracket of a
name for a hierarchy step, escaped or not, and it cannot place an
interconnect that crosses the slice boundary, which gave 182,823 SDF errors
in the first attempt. ``scripts/atspeed_sim.py`` therefore carries the SDF
in by two routes, both taken from the same file.

* Cell delays go through ``$sdf_annotate`` into the kit's cell models, one
  call a cell with the cell as its scope, from a file that holds that cell's
  IOPATHs. Icarus ignores COND, so the conditional arcs of a pin pair are
  folded into the latest at the slow corner and the earliest at the fast
  corner, 167,283 of them. All 123,919 cells load within the first minute
  of a run.
* Interconnect delays become delayed copies of the net at each load pin
  (``assign #(rise, fall)``) in a copy of the netlist in which every slice
  instance has a module of its own. 290,144 of the 290,398 interconnects are
  placed this way. The other 254 end at output ports of the top and are
  left out, since they load nothing in the design and the bench reads the
  ports directly.

Not annotated: 4,617 antenna diodes, 12,062 tie-high and 818 tie-low cells,
which have no timing arc in their Liberty views, and the 254 output-port
wires above. ``scripts/sdf_checks.py`` compares the SDF with the netlists on
every run and stops it if a cell with timing arcs or a connection with a
load is missing.

Models
------

The kit's cell models are compiled from a run-time copy with three
changes. The precision is 1 ps instead of 10 ps, so that the SDF's
figures are not rounded. Every flop and latch primitive starts at 1, as the
sign-off's "ones" runs do, because Icarus never leaves x for a flop without
reset such as the AXI clock divider. The flop primitive ``ihp_dff_r`` gets
two rows that keep its state on a clock edge from x to 0 and on a change of
D under an unknown clock, which only occur while the clock tree settles at
time 0.

``tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist_timed.sv`` is the macro model
with timing. Its read data reaches DOUT after the clock-to-output delay of
its instance, set from the SDF, which gives the A_CLK and B_CLK arcs of the
kit's Liberty view, and the same delay is taken for the BIST clocks.

Timing checks
-------------

Icarus parses the timing checks of the cell models and never executes them
(it warns "Timing checks are not supported" for every one). The checks are
therefore done by checkers of the project's own, in
``tb/gate/atspeed_checks.sv``, one for each of the 10,954 flops and 153
clock gates, which watch the cell's pins after the interconnect delays with
the limits of its SDF TIMINGCHECK entries: setup and hold of D, SCD, SCE and
GATE, recovery and removal of RESET_B, and the pulse widths of CLK and
RESET_B. The timed macro model checks MEN, WEN, REN, ADDR, DIN and BM of
both ports, functional or BIST, against the largest limit of each group in
its SDF, and the high pulse of the clock. With a negative hold, a change of
D or SCD after the hold window has closed and before the edge is allowed by
the kit, but the cell models have no delayed copies of their inputs and
would capture the new value, so such a change counts only where the flop
selects that input at the edge (from commit f109b4a; see Results). Other
negative limits count as zero. A violation in a macro
spoils the access with x.

The checks count from the release of both reset pins (188 ns). Before it,
the slow corner gives 196 setup violations in every MBIST run (189 on top run 5). The 20 listed
in each log all fall at the fourth core clock edge (39.3 ns), at flops
without reset in the slices (``u_sincos.horner_two_q``,
``u_rotator.real_low_q``), while the slices are held in reset and these flops
still start from the forced start state. They do not fail the run. The fast
corner has none.

Bench
-----

The runs use a copy of ``tb/mce_tb.sv`` with these rewrites, each matched
exactly or the run stops.

* Icarus 13 cannot assign a package variable by its scope name, pass an
  unpacked array or an output argument to a function, or run
  ``$asserton``/``$assertoff``, and it compares a string ``case`` as a
  zero-width vector, so that every test ran as "workload". These constructs
  are rewritten to equivalents. None of them changes what the MBIST runs
  do, since the netlist holds no assertions.
* The bench drives and samples against its clk as a zero-delay netlist sees
  it. The constraints count the port budgets from the mean clock arrival at
  the registers, so the clk pin gets the bench's clock that much ahead.
* axi_clk_out leaves the chip about 0.8 ns after the clock reaches the
  registers at the slow corner. Its low phase is checked a quarter period
  after the falling edge of clk instead of 0.25 ns after it.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - slow_1p08V_125C
     - fast_1p32V_m40C
   * - ``mbist_fault +sram_fault=7``
     - pass, 766 s
     - pass, 759 s
   * - ``mbist_fault +sram_fault_mask=f7f``
     - pass, 773 s
     - pass, 769 s
   * - ``mbist``
     - stopped at the 2 h limit, fail
     - stopped at the 2 h limit, fail
   * - scan shift, 18 chains, 1,390 cycles
     - pass, 1,768 s
     - pass, 1,620 s

In the fault runs MBIST_FAIL reads exactly 0x080 and 0xF7F over AXI4-Lite,
MBIST_STATUS shows done without pass, the bench reports BENCH PASS, and no
timing check fails after the reset release. The MBIST takes 5,144 cycles in
every run. The scan shift reads back every bit of all 18 chains, the
alternating pattern first and a random one after it, with no timing-check
violation.

The ``mbist`` runs were stopped by their limit of 2 hours at both corners
and count as failed: no ``mbist`` run has reached the bench's verdict with
back-annotated delays. In both, the first MBIST run from idle finished in
5,144 cycles with no timing-check violation, and the reads of MBIST_STATUS,
MBIST_FAIL and ERROR that follow raised no bench error. The bench prints
nothing more until its verdict, so how far the two tiles, the stop in the
middle of a kernel and the two further MBIST runs got is not known. The run
holds about 32,000 cycles, and at the 7 cycles a second of the fault runs
it needs well over 75 minutes for its MBIST phases alone. On top run 5 the
same runs were stopped by a limit of 45 minutes. The make targets allow 4
hours (``ATSPEED_TIMEOUT``), which is an estimate and was not tried.

On top run 5 the fast-corner scan shift also read back every bit, but the
checker of that time, which counted every change inside a setup window,
flagged one::

    ATSPEED VIOLATION u_slice3/u_kernel_buffer.out_voxel[12]$_DFFE_PP_: setup of D,
      0.0020 ns against 0.1420 ns at 61971424

The flop's SDF gives D a setup of 0.132 to 0.142 ns and a hold of -0.097 to
-0.110 ns at the fast corner, so its window closes about 0.1 ns before the
edge, and a change 2 ps before the edge is legal in silicon. D is not
selected while SCE is high, so the model's capture of the new value does not
matter either. The checker now implements the negative window and counts
such a change only where the input is selected; ``make
atspeed-checks-test`` shows both sides. The run of record was made with
that checker. Which path changes D so close to the edge was not traced.

Each run's command is in its ``.cmd`` file and its simulator lines in its
``.log`` file under ``build/atspeed/mbist_<corner>`` and
``build/atspeed/shift_<corner>``, with the command in the first line and
the exit status and time in the last. ``annotation.txt`` beside them lists
what the SDF leaves out.

Running
-------

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make atspeed-sdf``
     - SDF and mean clock arrival of both corners, 85 s each
   * - ``make atspeed-mbist-<corner>``
     - the three MBIST runs at one corner, ``ATSPEED_JOBS`` at a time
   * - ``make atspeed-shift-<corner>``
     - the scan shift at one corner
   * - ``make atspeed``
     - all of them

The sign-off folders are taken from ``CHECK_TOP_SIGNOFF`` and
``CHECK_SLICE_SIGNOFF``. Each simulation holds one core and about 2.4 GB,
and the netlist copy, checkers and per-cell SDF files take about two
minutes to write and compile before it.

Failure shown
-------------

The run fails on a bad SDF. A copy of the slow-corner SDF in which the
buffer ``u_slice0/u_ref/wire13572`` that drives A_BIST_ADDR[0] of one
macro takes 8 ns instead of 0.31 ns was run with ``mbist_fault`` and
``+sram_fault=7``. The address bit then reaches the macro a cycle late, the
macro's pin rules report 1,534 address steps of two, and the bench ends it::

    BENCH ERROR cycle 5204: MBIST_FAIL reads 0x00000081, expected 0x00000080
    BENCH FAIL: 1 errors in test mbist_fault
    mbist slow_1p08V_125C mbist_fault_7: FAIL in 846 s

A copy of the SDF without the one INTERCONNECT line to A_BIST_ADDR[0] of
``u_slice2/u_ref`` stops before the simulation::

    interconnect: 290402 of 290403 driver-to-load connections annotated
    FAIL 1 connections have no INTERCONNECT entry, such as
      u_slice2/u_ref/wire13572/X to u_slice2/u_ref/u_macro/A_BIST_ADDR[0]

These were made on top run 5. In the first case the checkers report no
violation, because a whole cycle late is no setup or hold violation at
either edge. The checkers' own failure path is shown by
``make atspeed-checks-test`` and by the top run 5 shift under Results. A first attempt with the
macro's clock-to-output delay raised to 9.5 ns passed, since the March
elements read the same background from neighbouring addresses, so a read a
cycle late compares equal.

Not checked
-----------

* The 254 output-port wires, and the COND arcs other than the worst of each
  pin pair.
* Timing violations before the reset release, as above.
* The macro's clock-to-output delay from the BIST clocks, which the kit's
  view does not give separately.
* Only the "ones" start state. Icarus has no random start values for the
  kit's primitives.
* The macro model's pin rules during the scan shift, where the enables
  follow the shifted data. They are reported in the shift logs and do not
  fail the shift runs.
