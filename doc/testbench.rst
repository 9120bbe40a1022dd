Gauze-MCE testbench
===================

The testbench ``mce_tb`` checks ``mce_top`` at its ports against the
specification (Gauze-MCE specification) and the interface document
(Gauze-MCE interface). It drives the input stream from the cases that the
bit-exact model generates in ``tests/cases``, compares every output beat with
the model's, and reaches the registers through its own AXI4-Lite master. It
never looks inside the design. The twelve SRAM macros are replaced by a
behavioral model of ``RM_IHPSG13_2P_512x32_c2_bm_bist``, which also checks the
rules of the macro datasheet at its pins.

Each run is selected with ``+test=NAME``. ``+period_ns`` sets the core clock
period (sign-off appends the first clock's period of the design file, 8.68 or,
for the 120 MHz grade, 8.333, whose design files also name it in each run), and ``+cases=DIR`` reads the cases from
another folder. A run ends with the line ``BENCH PASS``, or with ``BENCH FAIL``
after at most ten ``BENCH ERROR`` lines. A violation in the macro model stops
the run with ``$error``. Every run has a watchdog of a fixed number of core
cycles, set from the length of its stimulus.

The bench of release 1.1 is the patched copy that ``make eco1-source`` writes
to ``build/eco1/src`` from ``eco/eco1/bench.patch``. It expects the new ID,
streams the zero_bound and weak_echo cases in the extreme run, and reads its
cases from the ``tests/cases`` folder beside its own file by default. Its
runs, coverage and mutants are those of the sign-off levels
``mce_slice_eco1`` and ``mce_top_eco1``; their figures are in
``runs/eco_1_tests.rst``.

Stimulus and output checking
----------------------------

A case is a pair of files. ``NAME.in.hex`` holds the number of beats and then
one 160-bit word a beat, ``{gap[15:0], 14'b0, last, first, data[127:0]}``,
where ``gap`` is the number of idle cycles before the beat. ``NAME.out.hex``
holds the number of output beats and then one 200-bit word a beat,
``{7'b0, first, data[191:0]}``. Lines starting with ``//`` are comments. A
missing file, a count that does not match the words read or a reserved bit
that is set fails the run.

In an idle cycle ``in_valid`` is low while ``in_first``, ``in_last`` and
``in_data`` carry random values, which the design must ignore. Output beats
are compared in order, ``out_first`` included. A beat that the case does not
expect, a missing beat or a beat while none is expected is an error. After a
cut tile, the beats seen must be a prefix of that tile's expected beats, and
the comparison starts again at the next tile's first beat.

Rounding tile
~~~~~~~~~~~~~

The extreme run ends with a tile that no case file holds. Its first emission
is the voxel (I 1, Q 0) at every position, so the reference is the unit
voxel. In the second emission all 16 voxels of a kernel are one voxel ``x``
near radius 24,000, whose correlation ``16x`` with the unit reference has
exactly the kernel's chosen angle. Every later voxel is zero, so those
kernels are passed by the zero rule and add nothing. The output of each
position is therefore ``(256 + d + 128) >>> 8`` for I and ``(d + 128) >>> 8``
for Q, where ``d`` is the increment of ``x`` turned back by the angle. The
testbench computes the angle, cosine, sine and rounding with its own
functions, which follow the arithmetic of the specification step by step.

The angles are chosen where the evaluator is most sensitive to a small error
in its last Horner step. For an even reduced angle ``u``, the margin is the
distance from the exact value ``p2 * t / 8192 + D`` to the next step of ``m``,
in units of 2^-13 of ``p``. The four reduced angles with the smallest margins
are 8668, 3362, 14338 and 11602 (margins 30, 54, 80 and 177). Each gives eight
angles, four on which the sine uses it and four on which the cosine does, so
the 32 kernels of a lane cover every quadrant path once. Lane ``n`` starts
the list at kernel ``8n``. An error of 32 units of 2^-13 at that step (bit 5
of the sum) already changes outputs of this tile.

Timing conventions
------------------

All bench inputs change 1 ns after a rising edge of the core clock, which is
``clk``, or ``scan_clk`` in the test_mode run. A beat driven
after the edge that starts cycle ``k`` is on ``in_*`` in cycle ``k`` and is
sampled at the end of it. Output ports are sampled at the falling edge, so an
output beat belongs to the cycle in which it is on ``out_*``. The latency of a
beat is the difference of the two cycle numbers.

Every output port changes on a rising edge of the core clock. The outputs are
sampled 0.25 ns before and 0.25 ns after each falling edge, and any
difference is an error. ``axi_clk_out`` must be low at the second sample,
because the clock gate passes only the high phase of the core clock.

AXI4-Lite outputs are sampled half a core cycle before each rising edge of
``axi_clk_out``, and a handshake is counted at that edge when both valid and
ready were high. The master checks every transfer as follows.

* A response (``BVALID`` or ``RVALID``) appears in the first ``axi_clk_out``
  cycle after acceptance and stays, with its data, until it is taken.
* No response appears without an outstanding request.
* A request is accepted within 100 cycles of ``axi_clk_out``.

``axi_clk_out`` must rise every second core cycle. One period of three core
cycles is allowed within eight core cycles of the assertion of
``axi_aresetn``, where the divider is cleared once, and a gap of more than
three and a half core periods is an error at any time.

Resets
------

Both resets are low from time zero for 20 core cycles at the start of every
run. Output checking starts eight cycles after the release, so that a netlist
that starts in a random state is not judged before its reset has acted.

Later resets are driven at the minimum lengths of the specification:
``core_rst_n`` for exactly four core cycles, and ``axi_aresetn`` for exactly
four rising edges of ``axi_clk_out``. The testbench counts the cycles around
a reset as follows, with the release in cycle ``r``.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - synchronized release (two-flop synchronizer)
     - end of cycle ``r+1``
   * - ports accept nothing
     - cycles ``r+2`` and ``r+3``
   * - first beat of the next tile after a core reset
     - cycle ``r+4``
   * - first AXI access after an AXI reset
     - the first ``axi_clk_out`` cycle that starts at or after cycle ``r+4``

The first AXI access after a reset must be accepted as quickly as an access to
an idle slave at the start of the run. During an AXI reset, from the third
rising edge of ``axi_clk_out`` after the assertion to the end of cycle
``r+3``, ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID`` must
be low. The master drives no valid during an AXI reset and abandons a
transfer in flight.

In test mode both resets are taken from their pins without a synchronizer.
The testbench then requires the AXI handshake signals to be low only while
``axi_aresetn`` is low, and ``out_valid`` and ``out_first`` to be low from
the first cycle after the assertion of ``core_rst_n`` to its release.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - checks
   * - workload
     - The three gap-free tiles of the workload case, back to back. Every
       output beat, STATUS (``0x3``) and TILE_COUNT in the middle of each
       tile, TILE_COUNT (3), ERROR (0) and STATUS (``0x5``) at the end.
       Figures tile_cycles and latency_cycles, against their limits. This run
       gives the activity for power.
   * - gaps
     - The gaps case (one tile with random idle cycles), with 100 more idle
       cycles after the eighth voxel of the sixth kernel of the fourth
       emission. STATUS read in that pause must be ``0x3``, because the open
       kernel is still in the slices. Every output beat, TILE_COUNT (1),
       ERROR (0).
   * - framing
     - The framing case. Malformed flags end tiles in every emission. A beat
       with both flags inside a first emission is followed by a whole tile,
       which must be dropped because its first beat follows a beat with
       ``in_first``. Forty tiles are each cut one kernel and five beats after
       their start, so that the cut falls at every position of the kernel
       buffer. A good tile follows. Every output beat, ERROR.framing set,
       then cleared by a write of 1.
   * - extreme
     - The extreme case (zero kernels, zero reference, full scale, 90 and 180
       degrees, and angles at which bit 0 of the reduced angle decides the
       cosine or the sine, on both paths of the quadrant reduction in every
       lane). Then the rounding tile, which the testbench builds itself.
       In release 1.1 the zero_bound and weak_echo cases follow (the zero
       bound's edges on each axis and sign, the release 1.0 edges, and a
       tile of a weak echo, noise and a weaker echo; ``runs/eco_1_tests.rst``).
       Every output beat, TILE_COUNT (2, then 3 and 4 after the release 1.1
       cases), ERROR (0).
   * - mbist
     - MBIST with the stream disabled, polled to done. MBIST_STATUS shows
       running until done, then done and pass. MBIST_FAIL reads 0. Figure
       mbist_cycles, which must lie between 5,120 and 8,000. Then the clean
       tile with a disable and an MBIST start at once while its last kernels
       drain: all 512 output beats and a passing MBIST. Then a stream that
       stops in the middle of a kernel of the second emission, with a disable
       and an MBIST start at once: a passing MBIST and ERROR 0. Then the
       clean tile, TILE_COUNT (2), and done and pass still set.
   * - mbist_fault
     - With ``+sram_fault=7``, MBIST_FAIL must read exactly bit 7 and
       MBIST_STATUS done without pass. A second run with
       ``+sram_fault_mask=f7f`` makes every other collar fail, and
       MBIST_FAIL must read ``0xF7F``.
   * - reset_core
     - A core reset of four cycles in the last emission of the clean tile,
       while the stream runs and a STATUS read waits for RREADY. The read
       completes, a write in the first ``axi_clk_out`` cycle after the
       release is accepted at once, CONTROL stays 1, ERROR.mbist_refused set
       before the reset stays set and TILE_COUNT reads 0. The cut tile's
       output beats are a prefix of its expected beats and include every beat
       that entered 58 or more cycles before the reset. The clean tile then
       starts in cycle ``r+4`` and must match. A reset of 40 cycles then
       shows the reset view (STATUS ``0x8``, TILE_COUNT and MBIST_STATUS 0).
       Last, a core reset of four cycles in the sixth emission of the clean
       tile, while reference and accumulator writes are in flight. The cut
       tile gives no output, and the clean tile that starts in cycle ``r+4``
       must match.
   * - reset_axi
     - An AXI reset of four ``axi_clk_out`` cycles in the last emission of
       the clean tile, with a read waiting for RREADY. The handshake signals
       stay low, CONTROL reads 0 in the first access after the reset, ERROR
       reads 0 and the core sees the stream disabled. The cut tile's output
       beats are a prefix that holds at least every complete kernel that
       entered before the reset. Then the stream is enabled and the clean
       tile must match.
   * - reset_both
     - Random stream beats and random AXI traffic for 300 to 1,500 cycles,
       then both resets at once at their minimum lengths, one core cycle
       after a rising edge of ``axi_clk_out`` (reset_axi asserts its reset
       right after one, so the divider is cleared in both of its states).
       Every register then reads its reset value. A core reset is swept over 13 offsets against a
       CONTROL write (the register-file-to-core transfer) and must leave
       CONTROL and the core's view of it equal to the value written. A core
       reset is swept over 18 offsets against a malformed beat (the
       core-to-register-file transfer): ERROR.framing must be clear for the
       earliest offsets, set for the latest, and never clear again once set.
       Then the clean tile.
   * - axi
     - Reset values, ID (``0x4D434502``, ``0x4D434501`` in release 1.0) and KERNEL (16), address bits 1 and 0
       ignored, SLVERR and zero data outside the map, read-only registers
       unchanged by writes, WSTRB, address and data in either order, held
       responses. A read and a write of CONTROL accepted in one cycle must
       return the old value (at least one such case must occur). MBIST start
       with the stream enabled is refused. A W1C of ERROR.framing is swept
       over 19 offsets against a malformed beat: the bit must be kept for
       every beat at or after the clear and never clear again once kept. The
       stream enabled during an MBIST run sets ERROR.mbist_drop, and a second
       start during the run does not restart it.
   * - test_mode
     - ``test_mode`` high and ``scan_en`` low for the whole run, with the core
       on ``scan_clk`` at 50 ns while ``clk`` keeps running. The clean tile
       gives 512 output beats with ``out_first`` on the first, within 60
       cycles of ``scan_clk``, and TILE_COUNT (1). A core reset of 40 cycles
       in the last emission of the next tile holds the outputs low, STATUS
       reads ``0x8`` and TILE_COUNT 0 during it, and the clean tile then gives
       512 beats again. An AXI reset clears CONTROL and ERROR. The collars
       hold every macro in BIST mode with its enables low in test mode, so no
       memory is read or written and ``out_data`` is not compared.

Macro model
-----------

The model holds a 512 x 32 array. Port A reads and port B writes, each with
its bit mask, and both ports also support the other operations of the
datasheet. When ``A_BIST_EN`` or ``B_BIST_EN`` is high, that port takes its
clock, enables, address, data and mask from its BIST pins. A read updates
``A_DOUT`` after the rising edge. The array and the read registers are not
initialized.

``+sram_fault=N`` gives exactly one instance a stuck-at-1 fault on bit 17 of
word 300, and ``+sram_fault_mask=M`` (hexadecimal) gives it to every instance
whose bit is set in ``M``. The instance is found from its own hierarchical
name, which must contain ``u_slice<s>`` and one of ``u_ref``, ``u_acc_i``
and ``u_acc_q``, so that ``N = 3s + m`` with ``m`` 0, 1 and 2 in that order.
If no instance matches, MBIST passes and the mbist_fault run fails.

The model checks its pins at every rising edge of its clocks and stops the
run with ``$error`` on a violation.

.. list-table::
   :header-rows: 1

   * - assertion
     - rule
   * - collision
     - No cycle has a read on port A and a write on port B of one address,
       in function or in BIST.
   * - guard
     - When ``A_BIST_EN`` or ``B_BIST_EN`` changes, ``A_MEN``, ``B_MEN``,
       ``A_BIST_MEN`` and ``B_BIST_MEN`` are low in the two cycles before the
       change, in the cycle of the change and in the cycle after it.
   * - delay setting
     - ``A_DLY`` and ``B_DLY`` are 1.
   * - march order
     - With both BIST enables high, a BIST read and a BIST write in one
       cycle use one address, the first operation of a run is at address 0,
       and every later one is at the same address as the one before or next
       to it, modulo 512. This holds for every transition between the six
       March C- elements.
   * - read before write
     - No port reads an address that neither port has written since time
       zero. Every position is written in the first emission of a tile
       before a later emission reads it, and BIST writes every word before
       it reads one.
   * - core reset
     - In every cycle in which the slices are held in core reset, ``A_MEN``,
       ``B_MEN``, ``A_BIST_MEN`` and ``B_BIST_MEN`` are low, because every
       enable comes from a launch or collar register of the core domain.

The slices see ``core_rst_n`` through the two-flop synchronizer and the slice
reset register in the top, so they are held in reset in every cycle that
follows a cycle with ``core_rst_n`` low by exactly three cycles. The
testbench raises ``sram_model_pkg::slices_in_reset`` in those cycles, outside
the test_mode run, and the model reads it at each clock edge.

The checks arm after four consecutive cycles with all four enables low, which
the reset of the memory wrapper provides. A netlist that starts in a random
state can then do anything before its reset has acted without failing the
run. A model that has not armed after 200 cycles of its clock stops the run
with ``$error``, because its checks would otherwise never run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
     - limit
   * - tile_cycles
     - workload
     - largest number of cycles between the first output beats of two
       consecutive tiles
     - 8,192
   * - latency_cycles
     - workload
     - largest latency of any beat of a last emission, from its cycle on
       ``in_*`` to the cycle of its result on ``out_*``
     - 60
   * - mbist_cycles
     - mbist
     - cycles from the acceptance of the MBIST start write to the acceptance
       of the first MBIST_STATUS read that returns done
     - 8,000

mbist_cycles is measured by polling over AXI4-Lite, so it can exceed the
run's own length by up to one read, about six cycles.

Mutant survivors
----------------

The sign-off command draws mutants of the RTL and runs the twelve runs on
each of them. The bench sign-off run of this change covered both levels with
the groups lock, design, bench, coverage and mutants, and every group passed.
At the slice level every copy of ``mce_slice`` carries the mutant, and at the
top level one instance does.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught, previous run
     - caught, this change
   * - mce_top
     - all
     - 27 of 30
     - 27 of 30
   * - mce_top
     - control
     - 19 of 20
     - 19 of 20
   * - mce_slice
     - all
     - 28 of 30
     - 29 of 30
   * - mce_slice
     - control
     - 17 of 20
     - 19 of 20

The twelve runs took 5.8 s together in that run. The survivors of the
previous run and their outcome are listed below. The top draw gave the same
four survivors again, and the slice draw gave no new one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - outcome
   * - top: ``u_regfile.rdata_q[23]`` stuck at 0
     - Survives. Not equivalent, but out of reach of a short run.
   * - top: ``u_slice0.u_rotator.result_valid_q`` never reset
     - Equivalent for every reset that holds ``rst_n`` of the slice low
       across a clock edge.
   * - top: ``u_slice3.u_sincos.mirrored[0]`` stuck at 0 in the cosine mux
     - Equivalent, because the angle is always even.
   * - top: ``u_slice0.u_cordic.g_core[0].done_q`` never reset
     - Equivalent for every reset that holds ``rst_n`` of the slice low
       across a clock edge.
   * - slice: bit 5 of the sum ahead of the digit-4 row of ``horner_three``
       stuck at 1
     - Equivalent at every angle.
   * - slice: ``u_acc_q.write_q`` never reset
     - Caught by reset_core (core reset rule of the macro model, at the reset
       in the sixth emission).
   * - slice: the idle term other than ``~accumulator_busy`` stuck at 1
     - Caught by gaps (STATUS reads ``0x7`` in the pause).
   * - slice: ``~read_first`` stuck at 1 in the read enable of ``u_acc_i``
     - Caught by the read before write rule in workload, gaps, framing,
       extreme, reset_core, reset_axi and reset_both.
   * - slice: ``u_accumulator.pending_q`` stuck at 0
     - Survives. The change is allowed by the interface document.

Read data bit 23
~~~~~~~~~~~~~~~~

Bit 23 is 0 in ID (``0x4D434502``, and ``0x4D434501`` in release 1.0), KERNEL and every status and error
register, so only TILE_COUNT can set it. That takes 2^23 = 8,388,608
complete tiles after a core reset, or about 6.9 x 10^10 core cycles (10
minutes of the chip at 115.2 MHz). No run of the bench can reach it.

Resets that miss one flop
~~~~~~~~~~~~~~~~~~~~~~~~~

``result_valid_q`` of the rotator takes ``product_valid_q``, and ``done_q``
of the CORDIC core takes ``running_q`` and the step count. Both sources are
reset to 0, so at the first clock edge inside a reset the mutated flop loads
0 and holds it like the design's. The slice reset comes from a register of
the top, so it is low across at least one edge (four at the minimum length).
In test mode it comes from the pin, where a pulse between two edges has no
outcome in the specification. A difference can only exist in the cycle
between the assertion and the first edge. A Yosys query of the slice lists the flops that either flop reaches
through logic alone. For ``result_valid_q`` they are ``pending_q``,
``output_q`` and ``output_first_q`` of the accumulator, the three
``write_q`` launch flops and ``idle_q``, all reset from ``rst_n``, so they
hold 0 through that cycle whatever they see. For ``done_q`` they are the
coefficient flags and ``step_q`` of the cosine and sine unit, reset from
``rst_n``, and seven data registers loaded by ``done`` (the digits, interval
and sign of sine and cosine, and ``coefficient_index_q``). They reach a
register that keeps its value only while ``step_q`` runs after a ``done``.
The reset clears ``step_q``, so the next ``done`` loads them again before
they matter. No output port
lies in either cone.

As a check of the argument, the bench was built against the mutated netlist
of the sign-off run with ``tb/unit/port_trace.sv``, which hashes every output
port in every cycle. All twelve runs gave the same hash with mutants 1, 109,
0 and 6 of the top draw as with none. A caught mutant (number 2) changed the
hash of the workload run. A formal miter of the two slices was tried with
abc pdr and did not finish, so this part rests on the argument and the
simulation, not on a proof.

Odd angles
~~~~~~~~~~

The CORDIC starts ``z`` at an even value and adds or subtracts each entry of
ATAN once. Ten entries are odd, so the angle is always even, and bit 0 of the
mirrored angle is always 0 when the cosine takes it. ``tb/unit/cordic_even.sby``
proves with abc pdr that ``done`` never comes with an odd ``angle`` in
``mce_cordic``, from a reset in the first cycle, with kernel sums at least
``KERNEL_LENGTH`` cycles apart and the design's own assertions removed.
Without the spacing assumption it fails, because a load in the last
iteration gives an odd angle. With entry 1 of the table changed from 4836 to
4837 an earlier hand run reported a failure at step 16, but the make target
run on that change did not decide within its 900 s limit and failed on the
time limit, so the step-16 figure is not reproduced.
``tb/unit/sincos_survivors.py`` runs a copy of ``mce_sincos`` with the
mutation against the design over every binary angle. Outputs differ in
11,832 cycles, all after odd angles. ``make proofs`` runs the proof and this
script in CI, in about 10 s. A proof that does not decide within 900 s fails
the target.

Last Horner step
~~~~~~~~~~~~~~~~

Bit 5 of the sum ahead of the digit-4 row holds the final bit 5 of the last
Horner product, and setting it adds 32 units of 2^-13 where it is 0. At
every reduced angle where that crosses a rounding step of the result, the
bit is already 1. ``tb/unit/sincos_survivors.py`` shows no output difference
over all 65,536 angles, so the mutant is equivalent for any input of the
cosine and sine unit. The rounding tile would catch the same error on bit 5
of the initial sum, which was checked with a copy of the RTL and a case
folder whose extreme case is all zero voxels.

Accumulator pending flag
~~~~~~~~~~~~~~~~~~~~~~~~

``pending_q`` only holds ``idle`` low for the cycle in which the last
accumulator write of a first or middle emission is on the macro pins. With it
held at 0, ``idle`` rises one cycle earlier, in the cycle after that write.
The write has then been taken by the macro, so nothing is pending and the
interface rule for ``idle`` still holds. ``bist_en`` reaches the collars
four cycles after ``idle`` rises, so the guard rule holds too, and all twelve
runs pass with the mutant. STATUS and the MBIST start can see the cycle, but no figure of the specification fixes it, so a check
of it would test the RTL rather than the specification.

What the testbench does not cover
---------------------------------

* The peak occupancy of the kernel buffer and the stage-by-stage latency of
  the slice are not visible at the ports. The testbench measures only the
  latency from ``in_*`` to ``out_*``.
* Scan shift is not exercised. ``scan_en`` and ``scan_in`` are held at 0.
  Outside the test_mode run ``test_mode`` is 0 and ``scan_clk`` does not
  toggle.
* The angle from the CORDIC is always even, because ten entries of ATAN are
  odd, so bit 0 of a reduced angle is always 0 and a fault that holds it at 0
  cannot be seen (see Odd angles).
* A reset that asserts and releases between two clock edges is not driven,
  because the specification gives no outcome for it. A slice register that
  loses its asynchronous reset, but whose input is low while the reset is
  asserted, is therefore not told apart from a correct one.
* The cycle in which a framing error and its W1C clear meet is not visible
  at the ports. The sweep in the axi run shows that the bit is never lost for
  a beat at or after the clear and that the outcome changes only once over
  the sweep.
* An MBIST start swept against a core reset is not run. The core reset sweep
  uses CONTROL writes instead, whose outcome the specification fixes.
* The locked bench of releases 1.0 to 1.3 drives no core reset during an
  MBIST run and does not check BVALID and RVALID while ``axi_aresetn`` is
  low. The bench of releases 1.0.1 to 1.3.1 does both (see Resets of
  releases 1.0.1 to 1.3.1), as does the derivative's.

Resets of releases 1.0.1 to 1.3.1
---------------------------------

The bench of releases 1.0.1 to 1.3.1 is the release 1.0 or 1.1 bench with
``eco/reset/bench.patch``, in the copies that ``make reset-source`` writes to
``build/reset/src`` and ``build/eco1_reset/src``. The patch adds the reset
cases of the derivative (see Resets of the derivative) to reset_core and
reset_axi, with the offsets of the two-port March C-, and the BVALID and
RVALID monitor to every run. The checks after each reset and the AXI resets
are those of the derivative. Without a reset the collars' enable is high in
cycles ``a+13`` to ``a+5136``, and the 5,120 operations are on the macro
pins in cycles ``a+15`` to ``a+5134``, with the elements changing at
``a+527``, ``a+1551``, ``a+2575``, ``a+3599`` and ``a+4623``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset asserted
     - collars cleared
   * - ``a+4``
     - in the flush, before their enable rises
   * - ``a+12``
     - in cycle ``a+15``, the cycle of the first operation
   * - ``a+268``
     - in element 0 (w0, ascending)
   * - ``a+1036``
     - in element 1 (r0 w1, ascending)
   * - ``a+2060``
     - in element 2 (r1 w0, ascending)
   * - ``a+3084``
     - in element 3 (r0 w1, descending)
   * - ``a+4108``
     - in element 4 (r1 w0, descending)
   * - ``a+4876``
     - in element 5 (r0, ascending)
   * - ``a+5132``
     - in cycle ``a+5135``, the first idle cycle after the last operation
   * - ``a+5133``
     - in cycle ``a+5136``, the second idle cycle
   * - after done
     - after MBIST_STATUS has read done and pass

``make reset-cases-on-base`` runs the new cases on the RTL of releases 1.0
and 1.1 without the mend and, as the control, with it. Without the mend
reset_core must stop on the macro model's BIST_EN rule, and with the error
limit raised every reset from ``a+13`` to ``a+5133`` must break the rule at
all 12 macros, while reset_axi must fail on BVALID and RVALID high with the
pin low in both phases. With the mend reset_core, reset_axi and reset_both
must pass with every case run. reset_both passes on both, because no
response is waiting at its reset with the default seed.

Release 1.4 derivative
----------------------

The bench of the low-power derivative is the copy that ``make
lowpower-source`` writes to ``build/lowpower/src``. It is the release 1.1
bench with ``lowpower/bench.patch`` applied, and it runs with the model of
``RM_IHPSG13_1P_256x32_c2_bm_bist`` in ``lowpower/tb/models`` in place of the
two-port model. Its cases and its twelve runs are those of release 1.1, and
the reset_core and reset_axi runs also drive the reset cases of release 1.4
(see Resets of the derivative). The patch reads only ports. It expects the
ID ``0x4D434C01`` and an mbist_cycles figure between 2,560 (10 x 256
operations) and 8,000, and it takes ``+sram_fault=N`` with ``N`` from 0 to 23
and ``+sram_fault_mask`` values of up to 24 bits. The mbist and mbist_fault
runs compare all of MBIST_FAIL, so a fail bit in the wrong place is an error.
Every other run and check of release 1.1 is kept.

The checks of the derivative are placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - place
     - checks
   * - ``lowpower/bench.patch`` (sign-off bench)
     - ID, MBIST figures, fault ranges and masks, core resets during MBIST,
       BVALID and RVALID while ``axi_aresetn`` is low, and the release 1.1
       checks at the ports
   * - macro model, at each of the 24 banks
     - ``A_DLY``, the guard cycles around ``A_BIST_EN``, reads of words
       never written, ``A_MEN`` in core reset, March order, arming
   * - ``lowpower/tb/unit/bank_checks_tb.sv``
     - the write buffer checks at the 12 wrappers and the buffer_waits
       figures

The sign-off bench does not reach inside ``dut``, so it also runs on
netlists, where the wrapper hierarchy does not exist.

Single-port macro model
~~~~~~~~~~~~~~~~~~~~~~~

The model holds a 256 x 32 array behind one port with an 8-bit address. When
``A_BIST_EN`` is high it takes its clock, enables, address, data and mask
from the BIST pins. A cycle with ``A_MEN``, ``A_WEN`` and ``A_REN`` high is a
write-through, which the datasheet allows, so the model writes the word and
returns it on ``A_DOUT`` without an error. Every instance checks its own
pins: ``A_DLY`` is 1, the guard cycles around every change of
``A_BIST_EN``, the March address order modulo 256, no read of a word that
was never written, and no ``A_MEN`` or ``A_BIST_MEN`` while the slices are
held in core reset. The checks arm after four quiet cycles, and a model that
has not armed after 200 cycles stops the run. A violation is an ``$error``,
which fails the run. The collision rule has no meaning at a single port and
is checked at the wrapper instead.

``+sram_fault=N`` gives bit 17 of bank word 150 a stuck-at-1 fault, which is
position 300 in bank 0 and position 301 in bank 1. The instance name must
contain ``u_slice<s>``, one of ``u_ref``, ``u_acc_i`` and ``u_acc_q`` (``m``
0, 1 and 2) and one of ``u_bank0`` and ``u_bank1`` (``b``), and
``N = 6s + 2m + b``, the fail bit of that bank.

Resets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps BIST_EN high at the banks for two idle cycles after a core
reset ends an MBIST run (Gauze-MCE specification, section MBIST of the
derivative), and lowers BVALID and RVALID with the AXI reset pin (section
Resets of the derivative). The reset_core and reset_axi runs end with cases
for both.

After its release 1.1 cases, the reset_core run disables the stream, clears
ERROR and asserts a core reset of four cycles at ten points of an MBIST run.
Nine lie at fixed offsets from the cycle ``a`` in which the start write is
accepted, and one follows done. The reset clears the collars three cycles
after its assertion. Without a reset the collars' enable is high in cycles
``a+13`` to ``a+2576``, and the 2,560 operations of March C- are on the macro
pins in cycles ``a+15`` to ``a+2574``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset asserted
     - collars cleared
   * - ``a+4``
     - in the flush, before their enable rises
   * - ``a+140``
     - after 128 operations, in element 0 (w0, ascending)
   * - ``a+524``
     - after 512 operations, in element 1 (r0 w1, ascending)
   * - ``a+1036``
     - after 1,024 operations, in element 2 (r1 w0, ascending)
   * - ``a+1548``
     - after 1,536 operations, in element 3 (r0 w1, descending)
   * - ``a+2060``
     - after 2,048 operations, in element 4 (r1 w0, descending)
   * - ``a+2444``
     - after 2,432 operations, in element 5 (r0, ascending)
   * - ``a+2572``
     - in cycle ``a+2575``, the first idle cycle after the last operation
   * - ``a+2573``
     - in cycle ``a+2576``, the second idle cycle
   * - after done
     - after MBIST_STATUS has read done and pass

A reset that is not asserted in its cycle fails the run. After each reset
STATUS must read ``0x4`` within 40 cycles, and MBIST_STATUS and MBIST_FAIL
must read 0. A complete MBIST run must then end with done and pass and
MBIST_FAIL 0, and the clean tile must match, with TILE_COUNT 1 and ERROR 0.
The guard cycles around BIST_EN are judged by the macro model at all 24
banks throughout. The offsets were taken from a run of the RTL with the macro
pins printed. The testbench cannot see the collars, so a change of the
controller's latency would move the points without failing a run.

A monitor checks at every rising edge of ``axi_clk_out`` at which
``axi_aresetn`` is low that BVALID and RVALID are low in the sample half a
core cycle before the edge. It is on in every run except test_mode, where the
pin is kept off both outputs and the reset clears them at the first edge. The
AXI resets of the release 1.1 cases in reset_axi and reset_both are therefore
checked as well.

After its release 1.1 cases, the reset_axi run asserts four more AXI resets
of four ``axi_clk_out`` edges, two in each phase of ``axi_clk_out``. In the
first phase the pin falls 1 ns after a core clock edge at which
``axi_clk_out`` does not rise, and in the second 1 ns after one at which it
rises. The phase is checked from the level of ``axi_clk_out`` at the fall.
The first reset of each phase has a write of CONTROL and a read of ID
accepted, with BREADY and RREADY held low, so that BVALID and RVALID are high
at the last edge before the fall. The second has the slave idle with its
three readies high. After each reset, a write of 1 to CONTROL must be
accepted within as many edges as at the start of the run, and CONTROL must
read 1.

For each phase the run prints a line starting with ``AXI reset readies:``,
which gives the first rising edge of ``axi_clk_out`` after the fall, counted
from 1, at which AWREADY, WREADY and ARREADY are seen low.

.. list-table::
   :header-rows: 1

   * - ``axi_clk_out`` at the fall
     - idle slave (AW, W, AR)
     - responses held (AW, W, AR)
   * - not rising
     - 3, 3, 3
     - 1, 1, 1
   * - rising
     - 3, 3, 3
     - 1, 1, 1

The readies of an idle slave fall with the synchronized reset, so they are
still high at the first two edges with the pin low. With a response held,
AWREADY and WREADY are already low because of BVALID, and ARREADY because of
RVALID.

Runs of the reset cases
~~~~~~~~~~~~~~~~~~~~~~~

The bench was built with Verilator 5.046 as the bench check of the sign-off
command builds it (``--timing``, unique initial values, C++ at ``-O1``, the
kit cells from their Liberty functions), and each run was started with
``+verilator+seed+1`` and ``+period_ns=8.68``. It ran on the derivative's
sources and on a copy whose collar wrapper and register file are those before
the two changes. The sign-off command's runs of the same bench are given in
Runs of the derivative.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4
     - before the changes
   * - workload
     - pass, 0.67 s
     - pass, 0.65 s
   * - gaps
     - pass, 0.49 s
     - pass, 0.48 s
   * - framing
     - pass, 0.72 s
     - pass, 0.74 s
   * - extreme
     - pass, 0.90 s
     - pass, 0.88 s
   * - mbist
     - pass, 0.62 s
     - pass, 0.67 s
   * - mbist_fault, ``+sram_fault=15``
     - pass, 0.11 s
     - pass, 0.07 s
   * - mbist_fault, ``+sram_fault_mask=fbd6d7``
     - pass, 0.07 s
     - pass, 0.08 s
   * - reset_core
     - pass, 3.60 s
     - fail, 1.01 s
   * - reset_axi
     - pass, 0.51 s
     - fail, 0.43 s
   * - reset_both
     - pass, 0.29 s
     - fail, 0.32 s
   * - axi
     - pass, 0.10 s
     - pass, 0.15 s
   * - test_mode
     - pass, 1.55 s
     - pass, 1.34 s

The times are wall times of single runs, three at a time. The twelve runs
took 9.6 s together on release 1.4, against 6.0 s before the reset cases were
added. Before the changes, reset_core stops at the reset of ``a+140`` with
``A_BIST_EN changes from 1 to 0 with a MEN high within two cycles before or
at the change`` at ``u_slice0.u_ref.u_bank0``. With
``+verilator+error+limit+10000`` the run goes on and reports that error at
all 24 banks for each of the eight resets from ``a+140`` to ``a+2573``, and at
none for ``a+4`` and after done. reset_axi gives six errors, BVALID or RVALID
high at edges 1 and 2 with the pin low, at the reset of its release 1.1 case
(RVALID of the STATUS read that waits for RREADY) and at both resets with
responses held. reset_both gives two, BVALID at edges 1 and 2, because its
random traffic left a write response waiting at the reset. That depends on
the seed. reset_core, reset_axi and reset_both were also run on two copies
with only one of the changes undone, and only the runs of that change failed
(reset_core for the collar, reset_axi and reset_both for the register file).

Write buffer checks
~~~~~~~~~~~~~~~~~~~

The top module ``bank_checks_tb`` instantiates the sign-off bench ``mce_tb``
unchanged, as ``bench``, and places one checker at each of the 12
``mce_sram_banked`` wrappers through
``bench.dut.u_slice<s>.<array>``. A checker watches the wrapper's request
ports (``read``, ``read_address``, ``write``, ``write_address``,
``write_data``) and the pins of ``u_bank0`` and ``u_bank1``, and it samples
them at the falling edge of the wrapper's clock. A request of cycle ``t``
must be on the bank pins in cycle ``t+1``, or in ``t+2`` for a write that
waits. A read is a cycle with ``A_MEN`` and ``A_REN`` high and ``A_WEN``
low, and a write one with ``A_MEN`` and ``A_WEN`` high.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - rule
     - assertion
   * - read_launch
     - A read request of position ``r`` is a read of bank ``r[0]`` at address
       ``r[8:1]`` in the next cycle. No bank reads without a request.
   * - write_launch
     - A write request of position ``w`` is a write of bank ``w[0]`` at
       address ``w[8:1]`` with its data within two cycles, and never ahead of
       an earlier write. No bank writes without a waiting request.
   * - schedule
     - A write waits only when its bank is read, or written by the buffered
       entry, in the cycle in which it would be launched.
   * - depth
     - At most one write waits.
   * - one_access
     - A write on the pins of a bank in the cycle of its read is an error.
   * - buffered_read
     - A read request never has the position of a waiting write, nor that of
       the write requested in the same cycle.
   * - bist_entry
     - ``A_BIST_EN`` never rises while a write waits.
   * - no_request
     - Every checker sees at least one read and one write request in the
       run, because a checker that sees none would pass on anything.
   * - workload_waits
     - buffer_waits is 0 in the workload run, because a gap-free stream never
       uses the buffer.

The checks start at the first reset of the wrapper, and every reset empties
the list of waiting writes, as it empties the buffer. A violation prints a
``BANK CHECK ERROR`` line with the rule, the bench's cycle and the wrapper
(for example ``u_slice0.u_ref``). After the bench's own verdict a final block
prints ``FIGURE buffer_waits_slice<s>_<array>`` for each wrapper (the cycles
in which a write waits), ``FIGURE buffer_waits`` for the sum, and then
``BANK CHECKS PASS`` as the last line, or ``BANK CHECKS FAIL`` when a rule
was broken or the bench did not pass.

``+bank_check_fault=KIND`` falsifies one sample of one checker (the wrapper
``3s + m`` given by ``+bank_check_at``, 0 by default) after 1,000 write
requests, so that each rule can be seen to fire. The kind ``unarmed`` keeps
that checker from arming.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - kind
     - run
     - falsified sample and first report
   * - read_bank
     - workload
     - bit 0 of a read position. one_access
   * - read_address
     - workload
     - bit 1 of a read position. read_launch, at the wrong bank address
   * - read_request
     - workload
     - a read request dropped. read_launch, a read with no request
   * - write_request
     - workload
     - a write request dropped. write_launch, a write with none waiting
   * - write_data
     - workload
     - bit 0 of the write data. write_launch, with other data
   * - same_position
     - workload
     - the read position set to the write position. buffered_read
   * - both_launched
     - workload
     - a write added on the pins of the bank being read. one_access
   * - write_late
     - workload
     - the bank writes hidden for two cycles. write_launch, not within two
       cycles
   * - meet_buffer
     - gaps
     - the read position set to that of the waiting write. buffered_read
   * - bist_rise
     - mbist
     - a waiting write added as ``A_BIST_EN`` rises. bist_entry
   * - unarmed
     - workload
     - no sample at all. no_request

Make targets
~~~~~~~~~~~~

Both targets build ``bank_checks_tb`` with Verilator from the RTL files of
``designs/mce_top_low_power.json``, the macro model, the patched bench and
the kit's cell models, with ``--build-jobs $(THREADS)``, into
``$(LOWPOWER_CHECKS_BUILD)`` (``build/lowpower/bank_checks`` by default).
The C++ is compiled at ``-O0``, because the bench's tests become one
function of about 11 MB that gcc needs about 7 minutes to optimise at
``-O1``. The binary is rebuilt only when a source is newer.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - passes when
   * - ``lowpower-bank-checks``
     - the workload, gaps, mbist and test_mode runs each exit with 0, print
       ``BENCH PASS``, all 13 buffer_waits figures and no ``%Error``, and end
       with ``BANK CHECKS PASS``. The figures of the gaps run are printed.
   * - ``lowpower-bank-checks-bad``
     - read_address, write_late, both_launched (at wrapper 7), meet_buffer,
       bist_rise (at wrapper 11) and unarmed (at wrapper 4) each end with
       ``BANK CHECKS FAIL`` and report their expected rule at their wrapper.

Runs of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The sign-off groups lock, design, bench, coverage and mutants were run on
both levels of the derivative with 4 jobs (``make ci-lowpower-function``),
with the reset cases of Resets of the derivative in the bench, beside a
layout run. Every group passed, and the design check does not report
``bench/inside``.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - mce_slice_low_power
     - 99.6 % (481 of 483)
     - 99.5 % (190 of 191)
     - 29 of 30
     - 18 of 20, 2 set aside
   * - mce_top_low_power
     - 99.5 % (779 of 783)
     - 99.4 % (326 of 328)
     - 28 of 30
     - 20 of 20

The branches not reached are those that release 1.1 leaves: the negative
saturation of ``mce_rotator`` and, at the top, the default item of a case in
``mce_mbist``. The bench figures are tile_cycles
8,192, latency_cycles 50 and mbist_cycles 2,584.

``make lowpower-bank-checks`` and ``make lowpower-bank-checks-bad`` passed
with the reset cases in the bench. The workload, mbist and test_mode runs
gave buffer_waits 0, and the gaps run 4,452 (1,089 at each ``u_ref``, 12 at
each accumulator). The five kinds that it does
not run (read_bank, read_request, write_request, write_data and
same_position) were run once by hand on the workload run, and each ended
with ``BANK CHECKS FAIL`` and the rule in the table. The mbist_fault run
passed for each ``+sram_fault`` from 0 to 23 and for the masks ``fbd6d7``
and ``ffffff``, and ``+sram_fault=24`` was refused.

Mutant survivors of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 12 46

   * - mutant
     - release 1.1
     - outcome
   * - top: ``u_slice0.u_rotator.result_valid_q`` never reset
     - listed
     - Equivalent for every reset that holds ``rst_n`` of the slice low
       across a clock edge (see Resets that miss one flop).
   * - top: ``u_slice3.u_sincos.mirrored[0]`` stuck at 0 in the cosine mux
     - listed
     - Equivalent, because the angle is always even (see Odd angles).
   * - slice: bit 5 of the sum ahead of the digit-4 row of ``horner_three``
       stuck at 1
     - listed
     - Equivalent at every angle (see Last Horner step).
   * - slice: ``u_accumulator.pending_q`` stuck at 0
     - listed
     - Allowed by the interface document (see Accumulator pending flag).
   * - slice: ``|drain_bank`` inverted in the next value of
       ``u_acc_i.buffer_valid_q``
     - new
     - Caught by the wrapper's proof (``make lowpower-proof-bad``).

The last survivor is new to the derivative. The mutant keeps the buffer
full after it drains. A buffered write drains in the cycle after it enters
under every stream that the sequencing rules allow (Gauze-MCE
specification, section Write buffer depth), and the entry is refilled or
blocked by the next read before it could drain a second time, so in all
twelve runs the mutated slice gave the same accesses at every bank as the
design (checked with a copy of the macro model that prints every functional
access). The wrapper's proof fails on the mutant in three steps, because
its invariant ties a full buffer to a read of its bank in the cycle before,
so ``make lowpower-proof-bad`` applies it as ``drain_kept.patch`` and passes
only when the proof finds that counterexample. Two control mutants of the slice
(``rotated_valid`` stuck at 1 in ``sum_capture`` and
``u_acc_q.direct_bank[1]`` stuck at 1 in the address load) were set aside
by the command's rule for RAM pins, without proof.

The following were not run. The checkers and the model have not been used on
a netlist, there is no timed model of the single-port macro for the
at-speed runs, and the gatesim group was not run. The word read back from a
bank is not compared at the wrapper, only at ``out_*``. The write buffer
checks are not part of the sign-off command.
