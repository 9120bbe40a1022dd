mce_slice_low_power run 2: channel under the Q pair
===================================================

The first full slice run of the derivative (``make slice-lowpower`` on the
stacked arrangement of run 1, a 6-row channel between the I pair's pins and
the Q pair) stopped at global routing:

::

  Metal2          132374         46138           34.85%             1 /  1 / 175
  Metal3          232758         80880           34.75%             2 /  1 / 94
  Metal4          327806         29687            9.06%             0 /  1 / 154
  Metal5          395852         36671            9.26%             3 /  0 / 26
  Total          1088790        193376           17.76%             6 /  3 / 449
  [ERROR GRT-0116] Global routing finished with congestion.

The tree had been built (macro tap 0.940 ns at slow and 0.405 ns at fast,
setup -0.06 ns and hold +0.05 ns after the tree's repair). The router's
congestion report puts 329 of the 449 overflow units in vertical edges over
the Q banks (y 160 to 280 um, x 1,600 to 2,100 um) and most of the rest at
the channel's west mouth (x 1,200 um). The nets are those of the I
accumulator's wrapper: ``launched_i`` (109 edges), ``increment_i`` (70),
``u_acc_i/capture_q`` (55), ``u_acc_i/dout`` (54), ``u_acc_i/address_q``
and ``u_acc_i/data_q`` (50 each). The placer had put the wrapper's flops
above the Q pair, next to the accumulator, so their nets to the I pins
crossed the Q banks, where Metal2 and Metal3 are blocked and Metal4 is
mostly taken by the banks' supply pins. The 6-row channel was too low to
carry them out to the west.

Two arrangements were placed again from the same netlist, each in a build
folder of its own (``make slice-lowpower-report`` with ``LP_BANKS`` and
``LP_BANK_CHANNEL``), and judged by the trial global route, the placed
memory paths and the BIST bus:

.. list-table::
   :header-rows: 1

   * - figure
     - stacked, 20-row channel
     - facing, 50-row channel
   * - Q pair
     - MX at y = 218.32 um
     - R0 at y = 331.72 um
   * - trial global route overflow
     - 0
     - 0
   * - trial global route wire
     - 1,767,312 um
     - 1,801,116 um
   * - launch to bank pins
     - +6.992 ns
     - +6.719 ns
   * - A_DOUT to capture
     - +2.530 ns
     - +2.527 ns
   * - capture onward
     - +0.025 ns
     - -0.099 ns
   * - worst register to register
     - -0.256 ns
     - -0.196 ns
   * - BIST bus wire
     - 23,531 um
     - 21,233 um

Both route. The stacked arrangement with a 20-row channel was kept: less
wire, and the memory paths of both pairs leave the channel westward, where
the accumulator and the rotator are placed. The BIST bus is 2,300 um longer,
because the spine-edge registers reach the Q collars around the I pair's
channel. ``flow/mce_slice/banks.tcl`` now gives the stacked arrangement 20
channel rows (the Q pair 52.92 um higher than in run 1) and
``LP_BANK_CHANNEL`` can override it. The placement is in
``runs/lowpower_2_slice_place_channel.png``.
