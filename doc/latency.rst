Latency table
~~~~~~~~~~~~~

The table follows the first voxel of a kernel through the slice on a gap-free
stream with ``KERNEL_LENGTH`` = 16. It starts in the cycle in which the voxel
is on ``vin_*`` and ends in the cycle in which its compounded value is on
``vout_*``. The other voxels of the kernel wait less for the kernel to fill
and leave one a cycle behind it.

.. list-table::
   :header-rows: 1

   * - segment
     - cycles
   * - kernel fill, until the last voxel of the kernel is on ``vin_*``
     - 15
   * - input register
     - 1
   * - reference read (launch register, macro, capture register)
     - 3
   * - products
     - 1
   * - kernel sum
     - 1
   * - scaling shift
     - 1
   * - pre-rotation with CORDIC iteration 0
     - 1
   * - CORDIC iterations 1 to 13, one a cycle
     - 13
   * - cosine and sine (reduction, three Horner steps shared by sine and
       cosine a cycle apart, saturation)
     - 6
   * - rotation, new reference and accumulator increment
     - 2
   * - accumulator add into the write-data register
     - 1
   * - output register
     - 1
   * - slice total
     - 46

The kernel buffer is read in the last cycle of the cosine and sine, so the
read adds no cycle. CORDIC iteration 14 moves the angle by one unit in the
direction of ``Y`` and iteration 15 not at all (its arctangent rounds to 0),
so the angle is taken from the state after iteration 13 with that unit
added. With the top's four registers the latency is 50 cycles.

The last voxel of a kernel is written into the kernel buffer 4 cycles after
it is on ``vin_*``, and the first voxel of the kernel is read 22 cycles after
that write, so ``Lc`` is 22. The buffer therefore holds ``KERNEL_LENGTH +
Lc`` = 38 entries (30 at a kernel length of 8). On a gap-free stream the
peak occupancy is 37.

On a gap-free stream every voxel reaches the memories at fixed offsets from
the cycle in which it is on ``vin_*``: its reference read is on the macro
pins 2 cycles later, its accumulator read 42 cycles later, and its reference
and accumulator writes 45 cycles later.
