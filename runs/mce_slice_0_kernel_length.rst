Trial synthesis: kernel length and cell counts
==============================================

The slice RTL was synthesized at both allowed kernel lengths with Yosys alone
(``read_slang``, ``synth -flatten``, ``abc -D 8680``, the typical library,
the macros as black boxes), and the top with the slice as a black box. The
figures are Yosys's ``stat`` counts; ORFS's synthesis, which maps at the slow
corner with the area script and adds buffers, follows below.

.. list-table::
   :header-rows: 1

   * - level
     - KERNEL_LENGTH
     - cells
     - flops
     - estimate
   * - mce_slice
     - 16
     - 23,063
     - 2,521
     - about 17,000
   * - mce_slice
     - 8
     - 24,048
     - 2,264
     - about 17,000
   * - mce_top, own logic
     - 16
     - 1,476
     - 870
     - about 11,000

At 8 the kernel buffer loses about 260 flops, but one CORDIC core is busy for
13 cycles a kernel, so a second core has to take every other kernel when
kernels come every 8 cycles. The slice grows by about 1,000 cells instead of
shrinking, so 16 is the length nearer the estimate and is kept.

Neither length comes near 17,000 cells. By unit at 16: correlation 7,380,
rotator 5,546, cosine and sine 3,620, kernel buffer 3,171 (1,302 flops),
CORDIC 1,970, accumulator 465 and each SRAM wrapper 194. The four 16 x 16
products of the correlation and the four 16 x 12 products of the rotation
are most of the slice, and they serve one voxel a cycle, so the estimate is
corrected instead: the slice is planned at about 23,000 cells as Yosys counts
them. Booth recoding of the correlation's products was not tried and could
save part of the difference.

The top's own logic is 13% of its estimate, with no padding. Its registers
(870 flops) are most of it.

In the ORFS flow, at the slow corner with the area script (run 3 of the
slice and run 2 of the top):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - without buffers
     - flops
     - cell area (um2)
   * - mce_slice
     - 32,570
     - 26,400
     - 2,442
     - 412,199
   * - mce_top, own logic
     - 1,670
     - -
     - 870
     - 49,233

The slice row is from the RTL before the SRAM wrapper was given
``keep_hierarchy``. Without it the flat synthesis merged the equal collar and
launch registers of the three wrappers. With it, the flow's netlist has 2,521
flops, all on the four chains (the placement in a CI check of commit
63f12ad).
