Test logic on the functional memory paths of the slice
======================================================

The Gauze-MCE specification (section Memories) requires that test logic is
never on a functional memory path. ``make risk-memory-paths`` times the
final slice layout in the func mode at the slow corner and reads, for every
pin class of the three macros, the worst setup path, the cells on it and the
test logic that it meets. This record is taken from the run of record, the
slice run 10 layout that ``make signoff`` built from a clean checkout of
commit 93dec7a, with the scripts of commit 01991e6::

    make risks BUILD=build/record_risks CHECK_TOP_SIGNOFF=build/signoff/mce_top \
      CHECK_SLICE_SIGNOFF=build/signoff/mce_slice TOP_SLICE_VIEWS=build/mce_slice/views \
      RISKS_THREADS=3

The three sign-off folders are the ``build/`` of that checkout. Slice run 10
reproduces the final DEF and netlist of slice run 9 byte for byte, and every
output of this target (reports, ``facts.tsv``, ``results.tsv``, session log)
is identical to the one from slice run 9.

The session reads the slice's ``final.v``, the sign-off extraction
``slow_1p08V_125C.spef`` and ``constraints/mce_slice/func.sdc`` with the
flow's slow standard-cell Liberty and the kit's slow Liberty of
RM_IHPSG13_2P_512x32_c2_bm_bist, and every loaded driver carries
parasitics. The four slices of the top are instances of this one layout,
timed here once as the slice's sign-off times it. In the flat design of
slice run 10 and top run 6 the same read paths give +2.158 ns to +2.160 ns
(record of the BIST bus across the spine).

Paths
-----

Between the launch flop and the macro pin there are only buffers, and the
read data goes from ``A_DOUT`` straight into the D pins of the capture
flops, one flop a bit. No mux, gate or clock gate of the test logic is in
series with any of these paths. The bit masks and the unused functional
ports are driven by tie cells, so they carry no path.

.. list-table:: Worst func-mode setup slack at the slow corner (ns)
   :header-rows: 1

   * - macro
     - address
     - write data
     - bit mask
     - enables (MEN)
     - read data
   * - u_ref
     - 6.296
     - 6.381
     - tied high
     - 5.541
     - 2.197
   * - u_acc_i
     - 6.667
     - 6.657
     - tied high
     - 5.791
     - 2.423
   * - u_acc_q
     - 6.570
     - 6.812
     - tied high
     - 5.266
     - 2.245

The input paths are launched by ``read_address_q``, ``write_address_q``,
``write_data_launched``, ``read_q`` and ``write_q`` (all sg13g2_sdfrbpq_1)
through at most two buffers. The macros are clocked from their own early
branch at 0.67 ns to 0.84 ns against about 2.15 ns at the launch flops,
which leaves more than 5 ns on every input. The same early clock takes
1.0 ns to 1.3 ns from the read paths, whose macro clock-to-output is about
6.9 ns::

    0.0434    0.0013    0.8313 ^ u_ref/u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
    0.0721    6.9206    7.7519 ^ u_ref/u_macro/A_DOUT[16] (RM_IHPSG13_2P_512x32_c2_bm_bist)
    0.0541    0.0004    7.7523 ^ u_ref/read_data[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)
    0.0766    0.0033   10.5287 ^ u_ref/read_data[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
             -0.3189    9.9498   library setup time
                        2.1974   slack (MET)

``A_WEN``, ``B_REN`` and ``A_DIN`` are tied low (34 pins a macro on
sg13g2_tielo), and ``A_REN``, ``B_WEN`` and both bit masks high (66 pins on
sg13g2_tiehi).

Test logic and its cost
-----------------------

The test logic that these paths meet sits inside the end cells or hangs on
the launch nets:

* the scan mux inside every launch and capture flop (sg13g2_sdfrbpq_1 in
  place of sg13g2_dfrbpq_1),
* the next flop's scan input (SCD) and an XOR of the macro-input
  observation on the Q net of each launch flop,
* the macro's BIST mux on every input and on the read data.

The scan-flop cost is the Liberty difference between sg13g2_sdfrbpq_1 (its
``!SCE`` arc) and sg13g2_dfrbpq_1 at the path's own clock slew and Q load
for the launch flops, and between their D setup at the path's data and
clock slews for the capture flops. The test-load cost is the scan flop's
clock-to-Q at its Q load against the same load less the pin capacitance of
the SCD and XOR inputs, without the wire to them. On the read paths it is
the macro's ``A_DOUT`` delay at its load against the load less the 1.25 fF
by which the scan flop's D pin (2.59 fF) exceeds the plain flop's
(1.35 fF).

.. list-table:: Liberty cost of the test logic on the worst path of each class (ns)
   :header-rows: 1

   * - macro
     - class
     - scan flop against plain flop
     - test loads
   * - u_ref
     - address / write data / enables
     - 0.049 / 0.048 / 0.063
     - 0.033 / 0.038 / 0.028
   * - u_acc_i
     - address / write data / enables
     - 0.062 / 0.044 / 0.061
     - 0.029 / 0.040 / 0.029
   * - u_acc_q
     - address / write data / enables
     - 0.063 / 0.049 / 0.050
     - 0.029 / 0.023 / 0.033
   * - u_ref, u_acc_i, u_acc_q
     - read data (capture setup)
     - 0.125 / 0.124 / 0.124
     - 0.004 / 0.003 / 0.003

On the worst read path of u_ref the capture flop's setup is 0.319 ns as a
scan flop and would be 0.194 ns as a plain one, and the timer's 0.3189 ns
matches the lookup. At most 0.13 ns of the 2.197 ns is owed to test logic,
and at most 0.10 ns on the input paths.

The macro's Liberty does not show its BIST mux apart. Each of the 12 BIST
input ports (``A_BIST_ADDR``, ``B_BIST_DIN``, ``B_BIST_MEN`` and the others) has
the same setup and hold tables and conditions as its functional twin, the
read data has arcs from ``A_CLK`` only, and ``A_BIST_EN`` and ``B_BIST_EN``
have no timing group. The mux's delay is inside the macro's own setup and
clock-to-output figures, in func and mbist alike, and cannot be taken out.

Unchecked
---------

Only the slow corner and the func mode were timed. Hold and the fast corner
were not part of this record. The test-load cost leaves out the wire to the
scan and observation inputs. The macro's internal mux is judged from its
Liberty alone. The session log holds 44 warnings ``object 'NULL' not
found`` from line 31 of ``scripts/risk_memory_paths.tcl``, the same as on
slice run 9, and their source was not traced.

Running it
----------

``make risk-memory-paths`` takes about 12 s on 2 threads and writes the
reports, ``facts.tsv`` and ``results.tsv`` to ``build/risks/memory_paths``.
It stops with FAIL on a missing input, a driver with loads but no
parasitics, an empty path set, an unparsed report line, logic other than
buffers on a path, read data that does not go straight into flop D pins, or
a negative slack. The failure runs below were made on the slice run 9
inputs, not repeated on slice run 10. With the nets of
``u_acc_i/read_address_q[0]`` to ``[4]`` taken out of a copy of the
extraction it stopped with::

    Error: risk_memory_paths.tcl, 11 risk: 5 loaded drivers have no parasitics, such as
      {u_acc_i\/read_address_q\[0\]$_DFF_P_/Q} ...
    FAIL risk_memory_paths: sta stopped with status 1, see .../sta.log

and with an SDC that creates no clock it stopped at the first class with
``risk: no max path for u_acc_i_address.rpt``.
