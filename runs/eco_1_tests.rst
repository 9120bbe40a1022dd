Release 1.1, ECO 1: bench cases for the zero test and the identifier
=====================================================================

Release 1.1 widens the zero test of the slice to [-1024, 1023] on both parts
of the kernel correlation (bits 37 to 10 of each sum equal) and reads
``0x4D434502`` from the ID register. The release 1.0 trees stay as they
are. The model, bench and case generator of release 1.1 are patches in
``eco/eco1`` beside the RTL patch, and ``make eco1-source`` applies all of
them to a copy of ``rtl``, ``model``, ``tb`` and ``tests`` in
``build/eco1/src``, then writes the cases again with the patched generator.
The design descriptions ``designs/mce_slice_eco1.json`` and
``designs/mce_top_eco1.json`` point into that copy.

Every figure below comes from one copy, stamped
``2fb22151b7c4e733...``, made from the release 1.0 trees with
``bench.patch``, ``model.patch`` and ``rtl.patch``.

Changes to model and bench
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - change
   * - ``model/mce_model.py``
     - Zero bounds -1024 and 1023. ``Slice`` and ``Engine`` take
       ``zero_bounds``, so that the release 1.0 bounds (-256, 255) can be
       run beside the new ones.
   * - ``model/test_mce_model.py``
     - Zero test at both edges of both parts, in the function and in a
       slice; release 1.0 bounds; angle error just outside the new bound
       (at most 4.26 LSB up to 1,064 from the origin, limit 5); the extreme
       case now passes the old edge probes unrotated; coverage of the
       two new cases; every new case gives other outputs under the
       release 1.0 bounds.
   * - ``model/gen_cases.py``
     - New cases ``zero_bound`` and ``weak_echo``. Each asserts, while it
       is generated, that every kernel that the two releases decide
       differently also changes that kernel's output. The summary counts
       the edge at 1023 and -1024.
   * - ``tb/mce_tb.sv``
     - ID ``0x4D434502``. The extreme run streams the two new cases after
       its rounding tile (TILE_COUNT 3 and 4). ``+test=zero_bound`` and
       ``+test=weak_echo`` run either case alone. The default case folder
       is ``tests/cases`` beside the bench's own tree, so the copy reads
       its own cases from the repository root.
   * - ``tb/unit/gen_vectors.py``
     - Eight more CORDIC unit vectors at the new edges.

The sign-off command allows twelve bench runs, and the base list already
has twelve. A design description with ``+test=zero_bound`` and
``+test=weak_echo`` added was refused by the design check (``fail
bench/runs: 14 runs (at most 12)``), so both cases run inside the extreme
run. The two run names are kept for runs by hand and for
``make eco1-cases-on-base``.

Zero bound case
---------------

Every kernel holds the unit voxel (1, 0) at position 0 in the first
emission. The later emissions repeat three steps: a probe emission, an
all-zero emission, and the unit voxel again. The zero and unit emissions
are passed unrotated in both releases and bring the reference back to the
unit voxel, so the correlation of each probe emission is exactly the probe
voxel at position 0. Positions 2 to 15 of a probe emission hold random
voxels up to 12,000 with a zero reference. They add nothing to R, but they
show at the output whether the kernel was turned, even by an angle of 0
(cosine 2047 instead of the bypass factor 2048). Each lane sees every
probe four or five times, 640 probe emissions in the tile.

.. list-table::
   :header-rows: 1

   * - R_re
     - R_im
     - release 1.1 (expected)
     - release 1.0
   * - 1023
     - 0
     - unrotated
     - turned, angle 0
   * - 1024
     - 0
     - turned, angle 0
     - turned, angle 0
   * - -1024
     - 0
     - unrotated
     - turned, 32768
   * - -1025
     - 0
     - turned, 32768
     - turned, 32768
   * - 0
     - 1023
     - unrotated
     - turned, 16384
   * - 0
     - 1024
     - turned, 16384
     - turned, 16384
   * - 0
     - -1024
     - unrotated
     - turned, 49152
   * - 0
     - -1025
     - turned, 49152
     - turned, 49152
   * - 1023
     - -700
     - unrotated
     - turned, 59276
   * - 1024
     - 600
     - turned, 5530
     - turned, 5530
   * - -1024
     - 1023
     - unrotated
     - turned, 24582
   * - -1025
     - -1024
     - turned, 40956
     - turned, 40956
   * - 500
     - 1023
     - unrotated
     - turned, 11642
   * - -900
     - 1024
     - turned, 23904
     - turned, 23904
   * - 1023
     - -1024
     - unrotated
     - turned, 57340
   * - -1024
     - -1025
     - turned, 40964
     - turned, 40964
   * - 1023
     - 1023
     - unrotated
     - turned, 8190
   * - -1024
     - -1024
     - unrotated
     - turned, 40960
   * - 600
     - -300
     - unrotated
     - turned, 60700
   * - 255
     - 0
     - unrotated
     - unrotated
   * - 256
     - 0
     - unrotated
     - turned, 2
   * - -256
     - 0
     - unrotated
     - unrotated
   * - -257
     - 0
     - unrotated
     - turned, 32770
   * - 0
     - 255
     - unrotated
     - unrotated
   * - 0
     - 256
     - unrotated
     - turned, 16386
   * - 0
     - -256
     - unrotated
     - unrotated
   * - 0
     - -257
     - unrotated
     - turned, 49154
   * - 256
     - 256
     - unrotated
     - turned, 8194
   * - -257
     - -257
     - unrotated
     - turned, 40960
   * - 256
     - -257
     - unrotated
     - turned, 57326
   * - -257
     - 256
     - unrotated
     - turned, 24594
   * - 1024
     - 1024
     - turned, 8192
     - turned, 8192
   * - -1025
     - -1025
     - turned, 40958
     - turned, 40958

Angles are binary angles (65,536 to a turn). The tile has 2,048 kernels:
128 of the first emission, 1,734 passed by the zero test (207 of them with
a part at 1023 or -1024) and 186 turned.

Weak echo case
--------------

Each lane carries an echo that turns from emission to emission by a fixed
step (0.35, -0.6, 0.785 and -0.2 rad in lanes 0 to 3) plus a random drift
of 0.05 rad a step. Every voxel of an echo kernel has amplitude A and a
random start phase, so the correlation with an aligned reference is about
16 A\ :sup:`2`. The kernels of a lane cycle through four kinds.

.. list-table::
   :header-rows: 1

   * - kernels
     - voxels
     - expected in release 1.1
     - release 1.1, model
     - release 1.0, model
   * - 0, 1, 4, 5, ... (64)
     - echo, A = 10 LSB
     - turned in all 15 later emissions, output in phase with the first
       emission
     - 960 of 960 turned; the larger part of R is at least 1,106; gain
       15.65 to 16.18 of 16
     - the same
   * - 2, 6, ... (32)
     - noise, sigma 8 LSB a part
     - passed unrotated
     - 6 of 480 turned
     - 343 of 480 turned
   * - 3, 7, ... (32)
     - echo, A = 7 LSB
     - passed unrotated in every emission
     - 0 of 480 turned; gain 0.02 to 9.86
     - 480 of 480 turned; gain at least 15.65

The gain is the projection of the compounded kernel on its first emission,
divided by the energy of the first emission, so 16 is a perfect coherent
sum. The echo of 7 LSB is the price of the wider bound and stays
unaligned in release 1.1, as the model expects. Lane 2 turns by 0.785 rad,
near 45 degrees, where both parts of R are smallest for a given magnitude.

Failure on release 1.0
----------------------

``make eco1-cases-on-base`` builds the patched bench twice with Verilator,
once on the release 1.0 RTL in ``rtl/`` and once on the patched copy, both
with the patched cases, and runs zero_bound, weak_echo, extreme and axi on
each. A release 1.0 run must end in ``BENCH FAIL`` with an output beat
error (the ID error for axi), and every release 1.1 run must pass. Its
summary, ``build/eco1/cases_on_base/summary.log``::

    release_1_0 zero_bound: BENCH FAIL: 10 errors in test zero_bound (wanted BENCH FAIL on an output beat) ok
    release_1_0 weak_echo: BENCH FAIL: 10 errors in test weak_echo (wanted BENCH FAIL on an output beat) ok
    release_1_0 extreme: BENCH FAIL: 10 errors in test extreme (wanted BENCH FAIL on an output beat) ok
    release_1_0 axi: BENCH FAIL: 4 errors in test axi (wanted BENCH FAIL on ID reads 0x4d434501, expected 0x4d434502) ok
    release_1_1 zero_bound: BENCH PASS (wanted BENCH PASS) ok
    release_1_1 weak_echo: BENCH PASS (wanted BENCH PASS) ok
    release_1_1 extreme: BENCH PASS (wanted BENCH PASS) ok
    release_1_1 axi: BENCH PASS (wanted BENCH PASS) ok

The first data error of each release 1.0 run::

    zero_bound  BENCH ERROR cycle 7787: output beat 0: first 1 data ffffff00037100000000149a000000001943000000001404, expected first 1 data 0000fe0001060002d2ffff5c000542000c450003ff000806
    weak_echo   BENCH ERROR cycle 7819: output beat 32: first 0 data ffffe3ffffd1ffffe0ffffe9000019ffffbf00000a000027, expected first 0 data fffffc00002ffffffeffffec00001c00000c00002000003a
    extreme     BENCH ERROR cycle 7819: output beat 32: first 0 data fffffc01ec03ffdd3a01229807ff8807ff8807ff0007ff00, expected first 0 data fffffc01ec04ffdd3a01229807ff8807ff8807ff0007ff00
    axi         BENCH ERROR cycle 52: ID reads 0x4d434501, expected 0x4d434502

Every release 1.0 run also starts with ``ID reads 0x4d434501 with response
00`` from the first read of the run, which confirms the RTL under test.
Output beat 32 of weak_echo is kernel 2, a noise kernel. The extreme run
fails in its own case, at the old edge probes, before it reaches the new
cases. The bench stops at ten errors, so only the first differing kernels
are seen on release 1.0. That every other kernel decided differently also
differs at the outputs is asserted by the generator on the model, not on
the RTL.

Sign-off runs on the patched copy
---------------------------------

::

    signoff run signoff/mce_slice_eco1.toml --only lock,design,bench,coverage,mutants -j 6 --out build/h_eco_tests/slice
    signoff run signoff/mce_top_eco1.toml --only lock,design,bench,coverage,mutants -j 6 --out build/h_eco_tests/top

Both ended ``SIGNOFF PARTIAL``, as ``--only`` gives, with every group run
passing.

.. list-table::
   :header-rows: 1

   * - figure
     - mce_slice_eco1
     - mce_top_eco1
   * - lock, design
     - pass, pass
     - pass, pass
   * - bench (12 runs)
     - pass, 15 of 15 items
     - pass, 16 of 16 items
   * - tile_cycles, latency_cycles, mbist_cycles
     - 8,192, 50, 5,144
     - 8,192, 50, 5,144
   * - simulation of the 12 runs
     - 3.5 s
     - 5.4 s
   * - lines
     - 99.55% (442 of 444)
     - 99.46% (740 of 744)
   * - branches
     - 99.42% (170 of 171)
     - 99.35% (306 of 308)
   * - mutants, all
     - 29 of 30 (1 proved equivalent)
     - 27 of 30 (1 proved equivalent, 1 set aside)
   * - mutants, control
     - 19 of 20 (1 proved equivalent)
     - 19 of 20 (2 proved equivalent)

The catch rates equal those of the last release 1.0 bench run in the
Gauze-MCE testbench document (section Mutant survivors), and every survivor
is one listed there: the Horner bit 5 and ``pending_q`` at the slice level,
``rdata_q[23]``, ``result_valid_q`` and ``done_q`` without reset and
``mirrored[0]`` at the top level. Bit 23 of the new ID is 0 as well, so the
argument for ``rdata_q[23]`` stands. Two drawn mutants sit in the zero
test: slice mutant 29 (``sum_real[24]`` inverted in ``&sum_real[37:10]``)
was caught by the extreme run, and top mutant 28 (``zero_sum`` inverted in
slice 1) by reset_both. No survivor was new, so no test was added for one.

The model's tests in the copy
(``python3 -m pytest -p no:cacheprovider -q model`` in ``build/eco1/src``)
gave 138 passed in 35.7 s.

Hand checks
-----------

The bound was moved by one bit in each direction in copies of the patched
RTL (bits 37 to 9, about [-512, 511], and bits 37 to 11, about
[-2048, 2047]) and the patched bench was built on each as in
``make eco1-cases-on-base``. Every run failed on output beats.

.. list-table::
   :header-rows: 1

   * - zero test
     - zero_bound
     - weak_echo
     - extreme
   * - bits 37 to 9
     - BENCH FAIL, beat 0
     - BENCH FAIL, beat 32
     - BENCH FAIL, beat 0 of the zero_bound tile
   * - bits 37 to 11
     - BENCH FAIL, beat 0
     - BENCH FAIL, beat 0
     - BENCH FAIL, beat 0 of the zero_bound tile

In both, the extreme run passes its own case and the rounding tile and
fails first in the zero_bound tile (cycle 24,491), so the new tile is what
holds the bound in the sign-off runs.

The CORDIC unit bench (``tb/unit/mce_cordic_tb.sv``) read the vectors of
the patched ``gen_vectors.py``: ``CORDIC PASS: 4000 cases`` on the patched
``mce_cordic``, and ``CORDIC FAIL: 227 mismatches`` on the release 1.0
one.

The targets were also seen to fail. ``make eco1-source`` with a copy of
the RTL patch whose ID line no longer matches stopped at ``Hunk #1 FAILED
at 45`` and left no copy. The judging loop of ``make eco1-cases-on-base``,
run on the two bench builds with their names swapped, reported all eight
runs as ``WRONG`` and exited 1.

Not run, and weak points
------------------------

* Gate-level runs, synthesis and every layout check of the ECO levels were
  not part of these runs, because the ECO netlists and layouts do not
  exist yet.
* The hand checks and the CORDIC unit bench are not make targets, and the
  slice unit bench and the proofs were not run on the copy.
* Building the bench with the kit's cell models takes about 7.5 minutes a
  build in ``make eco1-cases-on-base``, so the target takes about
  16 minutes.
* ``+test=zero_bound`` and ``+test=weak_echo`` are not sign-off runs of
  their own because of the limit of twelve runs. A failure in either case
  shows as a failure of the extreme run.
