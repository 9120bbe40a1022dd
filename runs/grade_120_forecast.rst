120 MHz grade: slack forecast from release 1.0
==============================================

The 120 MHz grade runs core_clk at 8.333 ns instead of 8.68 ns, and axi_clk, the gated core_clk divided by two, at
16.666 ns instead of 17.36 ns. The port delays stay in ns. This forecast takes the slack of every path class from
release 1.0's run of record and subtracts the loss that the shorter period applies to that class.

Run
---

``scripts/path_classes.py`` was run on release 1.0's run of record for ``mce_top`` and ``mce_slice`` with
``MCE_CORE_PERIOD=8.68``, in the modes func, shift and mbist, at the corners slow_1p08V_125C and fast_1p32V_m40C. It
loads the layout, the SPEF and the Liberty files exactly as the sign-off script of each mode and corner names them (the
top with the slices' Liberty views), applies the project's constraints, and reports the worst setup and hold path of
each class. At every mode and corner the worst setup and hold slack of the session agree with the run of record's own
figures within 1 ps. The typical corner was not run.

Every endpoint's worst path was matched against the classes, and at neither level did a path fall outside them. The classes are
set by the launch and capture clocks and by the pins that start and end the path:

.. list-table:: Top classes
   :header-rows: 1

   * - Class
     - Clocks
     - Start and end
   * - core_reg
     - core_clk to core_clk
     - top registers to top registers and clock gates
   * - core_to_axi, axi_to_core, axi_reg
     - core_clk to axi_clk, axi_clk to core_clk, axi_clk to axi_clk
     - as core_reg
   * - axi_in, axi_out
     - from or to axi_clk_out
     - AXI4-Lite input ports (``s_axi_*valid``, addresses, wdata, wstrb, bready, rready), output ports (other ``s_axi_*``)
   * - stream_in, stream_out, scan_in, scan_out
     - from or to core_clk
     - ``in_*``, ``out_*``, scan_in[\*], scan_out[\*] ports
   * - to_slice, from_slice
     - core_clk, axi_clk
     - top registers to u_slice\*/ inputs other than ``bist_*``, slice outputs other than bist_fail to top registers
   * - bist_to_slice, bist_from_slice
     - core_clk, axi_clk
     - top registers to ``u_slice*/bist_*``, ``u_slice*/bist_fail[*]`` to top registers
   * - reset
     - unclocked, max delay
     - core_rst_n and axi_aresetn to anything
   * - shift_internal, shift_in, shift_out
     - scan_clk
     - registers and slice pins, input ports, output ports and axi_clk_out

The slice classes are reg (registers to registers outside u_rotator\*), rotator (to u_rotator\* registers), sram_read
(from the macros' outputs), sram_in (registers to the macros), in_port (``vin_*``, rst_n, ``bist_*``, scan_in\*, scan_en,
test_mode) and out_port (``vout_*``, idle, bist_fail\*, scan_out\*), each timed by core_clk in func and mbist and by
scan_clk in shift.

Loss by class
-------------

The loss of each class follows from the clock edges that the timer used for its worst path in release 1.0:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup edges in the 1.0 report (ns)
     - Loss (ns)
   * - core_reg, stream_in, stream_out, to_slice, from_slice, bist_to_slice, bist_from_slice, slice classes
     - core_clk 0 to core_clk 8.68
     - 0.347
   * - core_to_axi
     - core_clk 8.68 to axi_clk 17.36
     - 0.347
   * - axi_to_core
     - axi_clk 0 to core_clk 8.68
     - 0.347
   * - axi_reg
     - axi_clk 0 to axi_clk 17.36
     - 0.694
   * - axi_in, axi_out
     - axi_clk_out 0 to axi_clk 17.36, axi_clk 0 to axi_clk_out 17.36
     - 0.694
   * - scan_in, scan_out (func, mbist)
     - core_clk 0 to core_clk 8.68, budget 4.34
     - 0.1735
   * - reset (every mode)
     - max delay 8.68
     - 0.347
   * - shift_internal, shift_in, shift_out, slice classes in shift
     - scan_clk 50 ns
     - 0

Note that core_clk to axi_clk and axi_clk to core_clk are single-cycle core_clk paths, because the gated clock rises on
every second core_clk edge, so they lose 0.347 ns and not 0.694 ns. The scan ports lose the period step less the
half-period budget step. The reset bound is one core period in shift as well, so the shift-mode reset class loses
0.347 ns although the rest of shift is unchanged. The slice's port budgets are in ns, so every slice port path loses
the full 0.347 ns. Hold checks use the same edge at both ends and lose nothing.

Top
---

Setup at the slow corner and hold at the fast corner, in ns. Func and mbist give the same worst paths.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup func/mbist
     - Setup shift
     - Loss
     - Forecast setup
     - Hold func/mbist
     - Hold shift
   * - core_reg
     - 0.5233
     - no path
     - 0.347
     - 0.1763
     - 0.0999
     - no path
   * - core_to_axi
     - 1.9418
     - no path
     - 0.347
     - 1.5948
     - 0.3588
     - no path
   * - axi_to_core
     - 6.2753
     - no path
     - 0.347
     - 5.9283
     - 0.2780
     - no path
   * - axi_reg
     - 12.5247
     - no path
     - 0.694
     - 11.8307
     - 0.1990
     - no path
   * - axi_in
     - 2.3983
     - no path
     - 0.694
     - 1.7043
     - 0.5906
     - no path
   * - axi_out
     - 6.6331
     - no path
     - 0.694
     - 5.9391
     - 0.2386
     - no path
   * - stream_in
     - 2.9133
     - no path
     - 0.347
     - 2.5663
     - 0.1997
     - no path
   * - stream_out
     - 2.6699
     - no path
     - 0.347
     - 2.3229
     - 0.1737
     - no path
   * - scan_in
     - 0.2209
     - no path
     - 0.1735
     - **0.0474**
     - 0.1608
     - no path
   * - scan_out
     - 0.4533
     - no path
     - 0.1735
     - 0.2798
     - 0.4029
     - no path
   * - to_slice
     - 1.9218
     - no path
     - 0.347
     - 1.5748
     - 0.2639
     - no path
   * - from_slice
     - 5.2085
     - no path
     - 0.347
     - 4.8615
     - 0.3054
     - no path
   * - bist_to_slice
     - 5.3334
     - no path
     - 0.347
     - 4.9864
     - 0.4621
     - no path
   * - bist_from_slice
     - 4.5749
     - no path
     - 0.347
     - 4.2279
     - 0.4384
     - no path
   * - reset
     - 5.8929
     - 0.6566
     - 0.347
     - 5.5459, shift 0.3096
     - no path (false path)
     - no path (false path)
   * - shift_internal
     - no path
     - 41.8433
     - 0
     - 41.8433
     - no path
     - 0.0999
   * - shift_in
     - no path
     - 21.8869
     - 0
     - 21.8869
     - no path
     - 0.1557
   * - shift_out
     - no path
     - 4.5491
     - 0
     - 4.5491
     - no path
     - **0.0329**

Slice
-----

.. list-table::
   :header-rows: 1

   * - Class
     - Setup func/mbist
     - Setup shift
     - Loss
     - Forecast setup
     - Hold func/mbist/shift
   * - reg
     - 0.4427
     - 41.7625
     - 0.347
     - 0.0957
     - 0.0776
   * - rotator
     - 0.3602
     - 41.6802
     - 0.347
     - **0.0132**
     - 0.1276
   * - sram_read
     - 2.1974
     - 43.5174
     - 0.347
     - 1.8504
     - 1.5871
   * - sram_in
     - 5.2660
     - 46.5860
     - 0.347
     - 4.9190
     - 0.2516
   * - in_port
     - 0.4669
     - 18.7919
     - 0.347
     - 0.1199
     - **0.0280**
   * - out_port
     - 3.2496
     - 23.6748
     - 0.347
     - 2.9026
     - 0.1198

The worst rotator path runs from u_rotator.real_low_q[7] to u_rotator.reference[7]. The worst in_port setup path is
rst_n to the recovery check of bist_write_q, against the 4.0 ns spine budget.

AXI4-Lite paths
---------------

The worst AXI-clocked setup path is the read channel's input: s_axi_arvalid through the register file's decode to
u_regfile.s_axi_rdata[11], 2.3983 ns at the slow corner. The input delay counts from axi_clk_out at its pin, whose
propagated latency of 3.33 ns is part of the arrival, and the capture is the next axi_clk edge:

.. code-block:: text

   0.0000    0.0000   clock axi_clk_out (rise edge)
   3.3297    3.3297   clock network delay (propagated)
   7.8000   11.1297 ^ input external delay
   ...
            16.9799   data arrival time
  17.3600   17.3600   clock axi_clk (rise edge)
  -0.2600   19.6720   clock uncertainty
  -0.4954   19.3782   library setup time
             2.3983   slack (MET)

The path spends 5.85 ns after the pin, most of it in a chain of sg13g2_buf_1 fanout buffers. At 16.666 ns it keeps
1.7043 ns. The other AXI classes have more room. The worst core_clk to axi_clk path (u_axi_reset_sync.u_sync.q to
u_regfile.s_axi_rdata[8], 1.9418 ns) is launched at core_clk 8.68 ns and captured at axi_clk 17.36 ns, so it keeps
1.5948 ns. The worst axi_clk to core_clk path (u_regfile.w_data_q[2] to a collector scan input, 6.2753 ns) is captured
at core_clk 8.68 ns. The outputs are bound by ready_q to s_axi_wready (6.6331 ns), and the register file's own paths
by ready_q to aw_index_q[5] (12.5247 ns).

Classes below +0.05 ns
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Check
     - 1.0 slack (ns)
     - Forecast (ns)
   * - mce_top
     - scan_in, func and mbist
     - setup, slow
     - 0.2209
     - 0.0474
   * - mce_top
     - shift_out (scan_clk to axi_clk_out)
     - hold, fast
     - 0.0329
     - 0.0329
   * - mce_slice
     - rotator, func and mbist
     - setup, slow
     - 0.3602
     - 0.0132
   * - mce_slice
     - in_port (bist_addr[3] to bist_addr_q[3]), every mode
     - hold, fast
     - 0.0280
     - 0.0280

The two hold entries do not depend on the grade. The forecast shifts the 1.0 slack by the loss of each class, on the
same layout, clock tree and slice views. To check it, the top of release 1.0 was timed once more with
``MCE_CORE_PERIOD=8.333`` in all three modes. Every setup class at the slow corner came out within 0.1 ps of its
forecast. The slice was not timed at 8.333 ns.
