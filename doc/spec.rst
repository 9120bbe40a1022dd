Gauze-MCE specification
=======================

Gauze-MCE is the motion-compensated compounding engine of a cardiac
volumetric ultrasound ASIC, in IHP SG13G2. Releases 1.0 and 1.1 run at
115.2 MHz, release 1.2 is a 120 MHz speed grade of release 1.1, and release
1.3 hands that grade over again with new timing views. The
engine sits between the delay-and-sum beamformer and the scan converter.
Each diverging-wave emission arrives as a partial volume of 16-bit I/Q
voxels. The engine aligns every emission in phase with the previous,
already corrected one and sums 16 emissions into one compounded volume. The
ports and registers are specified in the interface document (Gauze-MCE
interface).

Function and rates
------------------

The input is a valid-only stream of 128-bit beats. A beat holds four voxels,
lane ``n`` in bits ``[32n+31:32n]``, with I in the low half and Q in the high
half of each lane. A tile is 2,048 voxels (512 beats) and is sent 16 times,
once per emission, before the next tile starts. At one beat per cycle a tile
takes 8,192 cycles, which is the required throughput. The engine never stalls
and never drops a voxel of a well-formed stream.

.. list-table:: rates at one beat per cycle, 256 tiles a volume
   :header-rows: 1

   * - core clock
     - tile time
     - volumes a second
   * - 115.2 MHz (releases 1.0 and 1.1)
     - 71.1 us
     - 54.9
   * - 120 MHz (release 1.2)
     - 68.3 us
     - 57.2

Lane ``n`` carries its own scan line. Depth advances by one with every beat,
so the 512 voxels of one lane in one emission are consecutive depths of that
line, or of several line segments whose lengths are multiples of
``KERNEL_LENGTH``. The beamformer must deliver the data in this order, because
a kernel that spans four lanes or two lines would average the phase of
unrelated depths. This ordering is an integration requirement on the
beamformer.

Lane ``n`` goes to slice ``n``. Each slice therefore sees one voxel per cycle
and owns the 512 voxel positions of its lane, addressed 0 to 511 in arrival
order. A kernel is ``KERNEL_LENGTH`` = 16 consecutive positions of one
emission, positions ``16j`` to ``16j+15``. Only 8 and 16 are allowed, because
they are the only lengths from 8 to 16 that divide 512. The RTL stops
elaboration for any other value. The first synthesis gave the cell counts in
the run record of the trial synthesis, and 16 is kept.

For every kernel a slice forms the lag-one correlation between the current
emission ``x`` and the reference ``ref``, which is the previous emission after
its own correction::

    R = sum over the kernel of x[k] * conj(ref[k])

The angle of ``R`` gives cosine and sine, and every voxel of the kernel is
rotated by minus that angle. The rotated voxel becomes the reference of the
next emission and is added into the 32-bit I and Q accumulators. On the last
emission the accumulator plus the rotated voxel is rounded to 24-bit I and Q
and leaves on the output stream instead of being written back. Lane order on
the output equals lane order on the input.

Arithmetic
----------

The model in ``model/mce_model.py`` is the bit-exact reference, and the RTL
must match it on every output bit. The reference of release 1.1 is that
model with the model patch of ``eco/eco1`` applied (section Releases).
``a >>> n`` is an arithmetic shift right, which rounds toward minus
infinity. All quantities are two's complement integers unless called
unsigned.

Correlation
~~~~~~~~~~~

For each voxel ``x = (xi, xq)`` and its reference ``r = (ri, rq)``, all
16-bit signed::

    re = xi*ri + xq*rq
    im = xq*ri - xi*rq

``R_re`` and ``R_im`` are the exact sums of ``re`` and ``im`` over the kernel,
held as 38-bit signed values. No sum can overflow them.

Zero correlation and bypass
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A kernel is passed unrotated when either

* it belongs to the first emission of a tile, which has no reference, or
* both ``R_re`` and ``R_im`` lie in [-1024, 1023] (bits 37 to 10 of each are
  all equal). Release 1.0 uses [-256, 255] (bits 37 to 8).

The second rule is needed because a vectoring CORDIC started at the origin
returns about 100 degrees. A kernel outside the previous emission's field
(a zero reference) would otherwise be turned by that angle.

The bound is set by noise. With uncorrelated noise of sigma LSB on each part
of a voxel and of its reference, ``R_re`` and ``R_im`` are each a sum of 32
products, with a standard deviation of about 5.7 sigma^2. A kernel of noise
alone that falls outside the bound is turned by a random angle, which
compounding then adds as phase noise. At sigma = 8 LSB the standard deviation
is about 360. The release 1.0 bound is 0.7 of it there, and about three
quarters of the noise-only kernels fall outside it, whereas [-1024, 1023] is
2.8 standard deviations and holds about 99% of them.

An echo of constant amplitude ``A`` against an aligned reference gives
``|R| = 16 A^2``, so echoes down to about 8 LSB stay aligned. At 10 LSB and
above a part of ``R`` lies outside the bound at every angle. A wider bound
would stop the alignment of real weak echoes, where compounding gains most.
At [-4096, 4095] every echo below about 16 LSB would be passed unrotated.

Angle
~~~~~

``R`` is first scaled down to 16 bits. ``s`` is the smallest shift from 0 to
22 for which both ``R_re >>> s`` and ``R_im >>> s`` lie in [-32768, 32767].
Then::

    x0 = R_re >>> s          y0 = R_im >>> s
    if x0 < 0:  x = -x0, y = -y0, z = 32768
    else:       x =  x0, y =  y0, z = 0
    X = x * 16               Y = y * 16          (22-bit signed)

Sixteen vectoring iterations follow, for ``i`` from 0 to 15, each using the
values of ``X`` and ``Y`` from before the iteration::

    if Y >= 0:  X = X + (Y >>> i),  Y = Y - (X >>> i),  z = z + ATAN[i]
    else:       X = X - (Y >>> i),  Y = Y + (X >>> i),  z = z - ATAN[i]

``z`` is taken modulo 65536. The angle ``theta = z`` is a 16-bit unsigned
binary angle, 65536 to a full turn. ``ATAN[i] = round(atan(2^-i) * 65536 /
(2*pi))``:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - ATAN[i]
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1
     - 1
     - 0

``X`` stays below 2^21 in magnitude: the input is at most 46,341 in
magnitude after the pre-rotation, times 16 and the CORDIC gain of 1.647.

Cosine and sine
~~~~~~~~~~~~~~~

The evaluator is the three-interval piecewise cubic of "Evaluating Sinusoidal
Functions by a Low Complexity Cubic Spline Interpolator with Error
Optimization" (Mitra and Dhillon), section III.B for the spline and section
IV.B for the optimized breakpoints of 0.634 and 1.115 rad. The spline is the
clamped one of that section, with ``S(0) = 0``, ``S(pi/2) = 1``, ``S'(0) = 1``
and ``S'(pi/2) = 0``.

Quadrant reduction of a binary angle ``a`` gives a reduced angle ``u`` from 0
to 16384 inclusive (15 bits, 16384 is a quarter turn) and a sign::

    q = a[15:14], r = a[13:0]
    u = r          for q = 0 and q = 2
    u = 16384 - r  for q = 1 and q = 3
    negative = (q >= 2)

Sine is evaluated at ``a = theta`` and cosine at ``a = (theta + 16384) mod
65536``, through the same reduction and sign logic. The breakpoints are
``KU = 6613`` and ``LU = 11630`` in units of ``u`` (0.634 and 1.115 rad,
rounded). The interval and offset are::

    u <  KU        :  interval 1,  t = u
    KU <= u < LU   :  interval 2,  t = u - KU
    u >= LU        :  interval 3,  t = u - LU

``t`` is below 8192. The cubic is evaluated in Horner form with 18 fraction
bits::

    p = ((A * t) >>> 13) + B
    p = ((p * t) >>> 13) + C
    p = ((p * t) >>> 13) + D
    m = min(max((p + 64) >>> 7, 0), 2048)
    value = -m if negative else m, then saturated to [-2048, 2047]

The coefficients are those of the spline with the breakpoints at exactly
``KU*pi/32768`` and ``LU*pi/32768``, with ``t/8192`` as the variable of each
piece, times 2^18 and rounded. The model derives them and the RTL holds them
as constants:

.. list-table::
   :header-rows: 1

   * - interval
     - A
     - B
     - C
     - D
   * - 1
     - -19945
     - -647
     - 205887
     - 0
   * - 2
     - -13584
     - -48948
     - 165852
     - 155290
   * - 3
     - -4788
     - -73905
     - 90614
     - 235383

The clamp of ``m`` never acts for any angle (the rounded cubic lies in [0,
2048] over the whole quarter wave), so the RTL has none. Cosine and sine are
12-bit signed with 11 fraction bits. +1.0 is saturated to
2047 and -1.0 is -2048. Over the quarter wave the cubic is within 1.3e-4 of
the sine, and the 12-bit result within 0.76 LSB of it. The model is tested at
0, +90, -90, +135, -135 and 180 degrees and over every angle against double
precision.

Rotation, reference and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a voxel ``v = (vi, vq)`` with cosine ``c`` and sine ``s`` of its kernel,
the rotated voxel with 11 fraction bits is::

    bypass:      wi = vi * 2048,       wq = vq * 2048
    otherwise:   wi = vi*c + vq*s,     wq = vq*c - vi*s

The new reference is ``sat16((w + 1024) >>> 11)`` for each part, saturated to
[-32768, 32767]. The accumulator increment has 8 fraction bits,
``d = (w + 4) >>> 3``. The three memories are updated as follows.

.. list-table::
   :header-rows: 1

   * - emission
     - reference written
     - accumulators written
     - output
   * - first
     - the new reference
     - ``d``
     - none
   * - middle
     - the new reference
     - ``acc + d`` (32 bits)
     - none
   * - last
     - nothing
     - nothing
     - ``(acc + d + 128) >>> 8``, 24 bits each

On the first emission the bypass makes ``d`` exactly ``v * 256``. With 16
emissions of full-scale voxels the sum stays below 2^28, so neither the
accumulators nor the 24-bit output can overflow. The reference word is
``{Q, I}``, 16 bits each, and each accumulator word is one 32-bit part.

Sequencing
----------

The sequencer in the top counts beats (512 an emission) and emissions (16 a
tile) and gives every beat its position. Every beat of the first emission
carries ``in_first``, every beat of the last emission carries ``in_last``,
and beats of the other emissions carry neither.

* A tile starts at a beat with ``in_first`` that follows a beat without it,
  or at the first beat with ``in_first`` after core reset or after the stream
  is enabled. Until then input beats are discarded.
* Inside a tile the sequencer knows the flags that each beat must carry. A
  beat whose flags differ ends the tile: the framing error bit is set, the
  slices flush their partial kernels, and the beat itself is discarded unless
  it is a tile start, in which case it starts the next tile at once. An
  emission of the wrong length shows up this way, as does a flag on the wrong
  emission.
* A beat that carries both ``in_first`` and ``in_last`` is never a tile
  start, and inside a tile it is a mismatch.
* A tile ends normally after its 8,192nd beat, and the tile counter then
  counts up.
* Disabling the stream, a core reset and an MBIST run end the current tile in
  the same way, without the error bit. After each of them, and after the
  stream is enabled again, the first beat with ``in_first`` starts a tile.

A tile that is cut short costs the output of that tile only. ``out_first``
marks the first output beat of every tile, so the scan converter finds the
start of the next tile after a cut.

A flush discards only the kernel that has not received its last voxel. A
complete kernel already in a slice finishes normally, including its writes
and its output. Kernels therefore never straddle emissions or tiles.

Slice pipeline and latency
--------------------------

A voxel's reference is read when the voxel arrives. The voxels of a kernel
wait in an elastic kernel buffer until the kernel's cosine and sine are ready,
then leave one per cycle through the rotator and accumulator. A gap in the
input delays only the kernel that it falls in, and by exactly its length. The
last kernel of a stream drains without further input. With a gap-free stream
the delay is fixed, and the worst voxel is the first of each kernel, which
waits for the other 15.

The latency limit is 60 core cycles from the cycle in which a beat is on
``in_*`` to the cycle in which its compounded value is on ``out_*``, on the
last emission of a gap-free stream. The top owns at most 8 cycles of it and
the slice at most 52. The stage-by-stage table of the slice is kept with its
RTL in the section below and measured by the testbench.

The limits are counted in cycles, and the RTL is the same at both clocks, so
every grade has the same latency in cycles and a shorter one in time at
120 MHz.

.. list-table:: latency on a gap-free stream
   :header-rows: 1

   * - part
     - cycles
     - at 8.68 ns
     - at 8.333 ns
   * - slice
     - 46
     - 399.3 ns
     - 383.3 ns
   * - slice limit
     - 52
     - 451.4 ns
     - 433.3 ns
   * - block (slice and the top's four registers)
     - 50
     - 434.0 ns
     - 416.7 ns
   * - block limit
     - 60
     - 520.8 ns
     - 500.0 ns

.. include:: latency.rst

Kernel buffer depth
~~~~~~~~~~~~~~~~~~~

Let ``Lc`` be the number of cycles from the write of a kernel's last voxel
into the buffer to the first read of that kernel. The drain of a kernel ends
``KERNEL_LENGTH`` cycles after its first read, and the next kernel's last
voxel arrives at least ``KERNEL_LENGTH`` cycles after this one's, so drains
never overlap. At the first read the buffer holds the whole kernel plus at
most ``Lc`` voxels of the next one, so ``KERNEL_LENGTH + Lc`` entries are
always enough, gaps included. The testbench asserts the peak occupancy.

Memories
--------

Each slice holds three RM_IHPSG13_2P_512x32_c2_bm_bist macros: ``u_ref``
(the reference, ``{Q, I}``), ``u_acc_i`` and ``u_acc_q`` (the accumulators).
Each sits in the wrapper ``mce_sram_2p`` with its address and data launch
flops, its read capture flops, its tie-offs and its BIST collar.

* Port A reads and port B writes, in function and in BIST alike. ``A_WEN``,
  ``B_REN`` and ``A_DIN`` are tied low, both bit masks high, ``A_DLY`` and
  ``B_DLY`` high.
* One address is never read and written in the same cycle. A position is
  written 30 to 45 cycles after its voxel is on ``vin_*`` (the latency table
  gives the stages) and is read again only after at least 496 further voxels
  of the slice, so this holds for every stream, gaps included. The reference
  is not read on the first emission either, so a tile that starts right after
  a flush cannot read a position that a finishing kernel of the old tile
  still writes. The testbench asserts it at every macro.
* The read data goes straight into capture flops at the pins, which are
  ordinary scan flops with nothing in front of their D pins.
* Test logic is never on a functional memory path. BIST uses the macro's own
  BIST port, and in test mode the collar holds the macro in BIST mode with
  its BIST enables low, so that scan shift never writes the array.

MBIST
-----

One controller, ``mce_mbist``, sits in the middle of the spine and tests all
12 macros in parallel on core_clk with March C-::

    up w0;  up (r0, w1);  up (r1, w0);  down (r0, w1);  down (r1, w0);  up r0

One operation is issued each cycle, writes on port B and reads on port A, so
the six elements take 10 x 512 = 5,120 cycles. Data 0 is the all-zero word and
data 1 the all-one word. The bus to the slices is registered once at the
slice's spine edge and once at each collar. Each collar compares every read
word with the expected one and keeps a sticky fail bit, which is cleared when
``bist_en`` rises.

* A run is requested by writing ``MBIST_CONTROL.start``. The request is
  refused, and the ``mbist_refused`` error bit is set, when the stream is
  enabled at that moment.
* An accepted request waits until every slice reports idle, then raises
  ``bist_en`` with no operation for two cycles at the collars, runs, issues
  no operation for two cycles, and lowers ``bist_en``. The stream input stays
  blocked until two cycles after ``bist_en`` falls. Functional MEN is low on
  every macro in all of these cycles, as the macro datasheet requires around
  a change of BIST_EN, and the testbench asserts it at the pins.
* Beats that arrive with the stream enabled while a run is requested or
  running are dropped, and set the ``mbist_drop`` error bit.
* ``done`` is set at the end and stays until the next start or a core reset.
  Fail bit ``3s+m`` belongs to slice ``s`` and macro ``m`` (0 reference, 1 I
  accumulator, 2 Q accumulator).

Each collar drives its macros' BIST_EN from its enable register and from two
flops without reset behind it, so BIST_EN falls two cycles after the
collar's enable. A core reset clears the enable together with the BIST
enables, so a run that the reset ends, at any point, still lowers BIST_EN
only after two cycles with every enable low, and MBIST_STATUS then reads 0.
The stream stays blocked for at least two cycles after BIST_EN falls at the
macros, because the controller holds it until eight cycles after it lowers
``bist_en``, and after a core reset because the slices stay in reset for
longer than that. Releases 1.0 to 1.3 as delivered lack the two flops, so
there a core reset during a run lowers BIST_EN at every macro directly after
a cycle with a BIST enable high, against the macro datasheet's guard rule
(section Releases 1.0.1 to 1.3.1).

A run takes about 5,140 cycles from the start request to ``done``, against the
limit of 8,000.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period, releases 1.0 and 1.1
     - period, release 1.2
     - domain
   * - core_clk
     - port ``clk``
     - 8.68 ns (115.2 MHz)
     - 8.333 ns (120 MHz)
     - everything but the register file
   * - axi_clk
     - clock gate in the top that passes every second core_clk pulse
     - 17.36 ns
     - 16.666 ns
     - the AXI4-Lite register file
   * - axi_clk_out
     - axi_clk forwarded on port ``axi_clk_out``
     - 17.36 ns
     - 16.666 ns
     - the AXI4-Lite master outside
   * - scan_clk
     - port ``scan_clk``
     - 50 ns (20 MHz)
     - 50 ns (20 MHz)
     - every flop, in shift mode

At 115.2 MHz the core clock is three times the beamformer's 38.4 MHz sample
clock. A clock
mux at the root selects ``scan_clk`` when ``test_mode`` is high. axi_clk is a
gated branch of core_clk, so the paths between the register file and the core
are ordinary timed paths. The gate's enable is a divider flop that toggles on
every core_clk edge, so axi_clk has its rising edge on every second core_clk
rising edge and a duty cycle of 25%. The AXI4-Lite ports are timed against
axi_clk_out at its pin. Every clock gate is an sg13g2_slgcp_1 behind the
wrapper ``mce_clock_gate``, with its test enable on ``scan_en``.

The divider keeps toggling through an AXI reset, so that the outside master
always has its clock. It is cleared for one cycle when the synchronized AXI
reset asserts, which gives axi_clk a known phase after every AXI reset, and a
core reset leaves it alone. Its phase after power-up is arbitrary until the
first assertion of ``axi_aresetn`` that core_clk samples high before it.
Either phase works, but a four-state simulation shows axi_clk as unknown
until then, so the project's own four-state check raises ``axi_aresetn`` for
a few cycles before it asserts it.

Resets
------

There are two reset inputs, ``core_rst_n`` and ``axi_aresetn``, both active
low and asynchronous to the clock. Each passes a two-flop synchronizer clocked
by core_clk, so both its assertion and its release reach the logic on a clock
edge. Every register of the domain is then reset from the synchronizer's
output, and a reset of one domain never changes a register of the other
between clock edges. The slices receive the synchronized core reset through
one more register stage in the top.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves running
   * - core_rst_n
     - 4 core_clk cycles
     - sequencer, distributor, collector, slices, MBIST controller and its
       status, tile counter, error events not yet in ERROR
     - divider, axi_clk, axi_clk_out, register file (it keeps answering)
   * - axi_aresetn
     - 4 axi_clk_out cycles
     - register file: control (stream disabled), error bits, AXI handshakes
     - core logic, divider (cleared once), axi_clk_out

The minimum lengths cover the synchronizer, the slice's register stage and
the reset fan-out. An AXI reset disables the stream, which ends the current
tile as a disable does. While a reset is asserted and for two cycles after
its synchronized release, the ports behind it accept nothing: beats on
``in_*`` are discarded during a core reset, and AWREADY, WREADY and ARREADY
are low from the third rising edge of axi_clk_out after ``axi_aresetn``
falls, once the synchronized reset has reached the register file. The first
access in the first axi_clk_out cycle after that is served normally.

The AXI reset pin also gates BVALID and RVALID, so both are low from the
pin's assertion and not only from the synchronized reset, which clears the
register file two to three core cycles later. No register changes between
clock edges. The path keeps the reset pins' bound of one core period, which
after the 7.8 ns output budget leaves 0.88 ns from pin to pin (0.533 ns in
the 120 MHz grade), so the gates are placed beside the two output pins in
the south-west corner. Test mode holds them open, so in shift mode the pin
reaches no output. In releases 1.0 to 1.3 as delivered the gates are
missing, and BVALID and RVALID can stay high at up to two rising edges of
axi_clk_out with the pin low.

In test mode every reset is taken from its pin. The bypass mux sits after the
last register of each reset path, at each slice's ``rst_n`` too, so that no
scan flop drives a reset during shift.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - func
     - core_clk, axi_clk, axi_clk_out
     - test_mode = 0, scan_en = 0
   * - shift
     - scan_clk
     - test_mode = 1; scan_en is timed from its pin
   * - mbist
     - core_clk, axi_clk, axi_clk_out
     - test_mode = 0, scan_en = 0, MBIST enable held at 1

In shift mode scan_en has no case analysis, so its path from the pin to every
scan flop and clock gate is checked for setup and hold.

Scan
----

Every flop is a scan flop. Chains hold at most 1,000 flops, aim at 850 or
fewer, and never cross a partition boundary. Each slice stitches four chains
between its own ``scan_in`` and ``scan_out`` pins, and the top's two chains
hold only top flops, so the top has 18 chains on its own pins.

Floorplan
---------

The outline is a rectangle about twice as wide as it is tall. The beamformer
stream enters on the west edge and the output leaves on the east edge. The
AXI4-Lite and test pins are on the south edge. A spine runs west to east, with
two slices north of it, flipped about the x axis (MX), and two south of it in
R0. Lanes: slice 0 is SW, 1 NW, 2 SE, 3 NE.

Slice
~~~~~

The three macros lie in one row along the slice's far edge, flush with it, in
the order u_ref, u_acc_i, u_acc_q from west to east, each with its pin edge
facing the spine. The logic band runs between the macro row and the spine
edge and follows the data flow: input and reference read at the west end,
kernel buffer, phase units, rotator, accumulators and output at the east end.
The slice takes voxels on its west edge near the spine corner and returns
them on its east edge near the spine corner. Clock, reset, BIST and scan pins
are on the spine-facing edge. Slices route on Metal1 to Metal5 and carry
their grid on Metal5 and TopMetal1, with their supply pins on TopMetal1.

Top
~~~

The 40 um channel between the west and east slices holds no logic, only
routing and the repeaters and clock buffers that its wires need. The clock
inputs run up it on TopMetal1. The spine holds all of the top's logic: the
input register and sequencer at its west end, the drop registers of the west
slices at the west end and of the east slices at the channel, the pickup
registers of the west slices at the channel and of the east slices at the
east end, and the output register beside the ``out_*`` pins. Every lane
crosses half the die once, and all four lanes have the same number of
stages. The MBIST controller and the clock root are in the middle of the
spine. The register file sits at the spine's west end, and its wires run in a
60 um margin along the west die edge. The top routes up to TopMetal1, and
TopMetal2 carries power.

Power
-----

Slices carry Metal1 rails, Metal5 straps (also across the macros' Metal4
supply pins, with VDDARRAY joined to VDD) and TopMetal1 straps. The top adds
Metal1 rails and TopMetal1 straps in the spine and TopMetal2 straps over the
whole die, joined to the slices' TopMetal1 pins. TopMetal2 straps wider than
5 um keep 5 um apart wherever they run side by side for more than 50 um, as
the kit's rule TM2.bR requires, rings included. The static drop limit of 3% a
rail is shared as 1.5% for the slice, fed where the top's TopMetal2 straps
cross its TopMetal1, and 1.5% for the top, fed at the ends of its TopMetal2
straps.

Release 1.2 keeps the grid of release 1.0. Its average currents, and with
them the static drop, rise with the clock by 120/115.2, a factor of 1.042.

Sizes and margins
-----------------

The slice is as wide as its macro row: three macros of 685.49 um plus two
gaps and the edge margins give about 2,100 um. Its height follows from the
utilization of 52% (standard cells and macros over the core area). With the
three macros at 150,650 um2 each and about 430,000 um2 of cells after scan,
tree and repair, the core is (3 x 150,650 + 430,000) / 0.52, about
1,700,000 um2, or about 810 um by 2,100 um. The top is two slices wide plus
the 40 um channel and the 60 um west margin, about 4,340 um, and two slices
high plus a spine of about 250 um, about 1,950 um. At the final utilization
of 52.1%, with 467,110 um2 of cells, the slice measures 2,109.6 x 850.5 um
(1.794 mm2) and the top 4,356.96 x 2,033.64 um (8.861 mm2, aspect ratio
2.14), as slice runs 9 and 10 and top runs 4 to 6 built them. Release 1.1
keeps the outline, the pins and the placement of every release 1.0 cell.

Release 1.2 keeps this outline at both levels. Its slice core is fixed at
222 rows, the height of release 1.0, and the floorplan reports the rows that
52% would ask for on its netlist, so the utilization of release 1.2 is a
result of its layout and not a choice.

Releases
--------

Release 1.1 differs from release 1.0 in the zero bound (section Zero
correlation and bypass) and in the value of the ID register (Gauze-MCE
interface, section Register map). Formats, latency, throughput, ports, the
scaling shift and the first-emission bypass are unchanged, and the kernels
that reach the CORDIC in release 1.1 are a subset of those of release 1.0.

The RTL of release 1.0 is frozen, and ``make signoff`` still builds its
layouts from it. Its flow and constraints have taken the changes of release
1.2 only in forms that leave release 1.0 as it was (section Release 1.2).
Release 1.1 is made by engineering change orders on those routed databases,
in the same make run, and release 1.2 is laid out in that run as well.
Its RTL, model and testbench changes are kept as patches in ``eco/eco1``,
which make applies to a copy of the checkout.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0
     - release 1.1
     - change
   * - slice
     - ``mce_slice``
     - ``mce_slice_eco1``
     - Metal only. Eight gate inputs of the zero test that took bit 8 or 9
       of a sum, directly or through an inverter shared with other logic,
       are moved to the net of bit 10 of the same sum in the same polarity.
       Nine nets are routed again, and no cell is added or moved.
   * - top
     - ``mce_top``
     - ``mce_top_eco1``
     - Three cells are placed in sites that held fill beside the read-data
       registers: an sg13g2_nor4_1 that decodes an accepted read of
       address 0 (``s_axi_araddr[7:2]`` all zero), an sg13g2_nor2b_1 that
       clears read-data bit 0 on such a read and an sg13g2_a21o_1 that sets
       bit 1 on it. No other cell moves.

The rewired gates feed only the zero-test register
(``u_cordic.scale_zero_q``). ``scripts/eco1_plan.py`` finds them on the
release 1.0 netlist, checks this, and checks the rewired gates against the
new bound before it writes the change. The identifier needs new cells
because its constant is folded into the read multiplexer, so no gate of the
read decode has a free input for bit 1.

Each release 1.1 level is signed off with the limits of its release 1.0
level and a frozen table whose start is that level's release 1.0 final
database. The slice keeps its base layers and the top keeps its placement.

Release 1.2
~~~~~~~~~~~

Release 1.2 is the function of release 1.1 at a core clock of 120 MHz. Its
RTL is the release 1.1 RTL that ``make eco1-source`` writes, with no further
patch, so its latency, register map and ID value are those of release 1.1.
It is laid out anew by release 1.0's rules and stage scripts, in release
1.0's outline and with its pin positions, pin order and macro placement, so
it fits the same chip floorplan. Its make rules differ from release 1.0's
only in the core period, the build folders and the sources.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2
     - build folder
   * - slice
     - ``mce_slice_120mhz``
     - ``build/mce_slice_120mhz``
   * - top
     - ``mce_top_120mhz``
     - ``build/mce_top_120mhz``

The core period is the one input by which the releases' constraints differ.
``constraints/grade.tcl`` takes it from ``MCE_CORE_PERIOD`` (8.68 or 8.333)
and derives every figure that follows from it, and every mode's SDC of both
levels sources it. Release 1.0's effective constraints were written with
``write_sdc`` in every mode before and after this change and are equal. The
slice floorplan keeps the height that release 1.0 derived (section Sizes and
margins). Two repair stages follow routing, one for slew and antenna
faults in the slice and one for setup at sign-off's scaled capacitance in
the top. Each copies its input when there is nothing to mend (Own sign-off
checks, section Repair stages after routing).

.. list-table:: targets of release 1.2 against releases 1.0 and 1.1
   :header-rows: 1

   * - target
     - releases 1.0 and 1.1
     - release 1.2
   * - core_clk period
     - 8.68 ns
     - 8.333 ns
   * - axi_clk and axi_clk_out period
     - 17.36 ns
     - 16.666 ns
   * - scan pins outside shift, half a core period each way
     - 4.34 ns
     - 4.1665 ns
   * - reset pins, one core period from the pin
     - 8.68 ns
     - 8.333 ns

These targets stand at both clocks: clock uncertainty of 0.26 ns for setup
and 0.05 ns for hold, 5% derates, slice utilization between 50% and 54%
against 52%, channels of at most 40 um, a static drop of 1.5% a level, chains
of at most 1,000 flops, latency of at most 60 cycles (52 in the slice),
8,192 cycles a tile and MBIST within 8,000 cycles. Every port delay keeps
its value in ns (Gauze-MCE integration notes, section Port budgets), as do
the slice's port budgets and the 50 ns scan_clk. The slacks, utilization,
drop and power of release 1.2 are given in ``runs/grade_120_record.rst``.

Release 1.3
~~~~~~~~~~~

Release 1.3 hands over the layouts of release 1.2 again, byte for byte, with
new timing views of the grade. Function, speed, power, area and the locked
limits are those of release 1.2, and the levels keep their names. Every
input pin of both levels has a transition budget by corner (Gauze-MCE
integration notes, section Transition budgets). The slice views are written
in context at the slice's budget, which is measured in the built top, and
the top's sign-off reads them, while the top's layout keeps reading the
views that the slice flow writes before the top exists. The top views come
as a max and min pair by corner (Gauze-MCE hand-off views, section Views in
context). Releases 1.0 and 1.1 keep their views, sign-off inputs and
allowances as released.

Releases 1.0.1 to 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0.1, 1.1.1 and 1.2.1 are the layouts of releases 1.0, 1.1 and 1.2
with the two reset mends of sections MBIST and Resets, each made by one
engineering change order on the base's routed databases in the same make
run. Release 1.3.1 hands over release 1.2.1 with the views of release 1.3.
Function, clocks, ports, pin positions, the floorplan and the locked limits
are those of the base. The RTL change is ``eco/reset/rtl.patch``, which make
applies alike to a copy of release 1.0's sources (``build/reset/src``) and
to a copy of release 1.1's (``build/eco1_reset/src``), the testbench's new
cases are ``eco/reset/bench.patch``, and the stages are
``eco/reset/slice_eco.tcl`` and ``eco/reset/top_eco.tcl``.

.. list-table::
   :header-rows: 1

   * - release
     - slice
     - top
     - base
   * - 1.0.1
     - ``mce_slice_reset``
     - ``mce_top_reset``
     - release 1.0
   * - 1.1.1
     - ``mce_slice_eco1_reset``
     - ``mce_top_eco1_reset``
     - release 1.1
   * - 1.2.1 and 1.3.1
     - ``mce_slice_120mhz_reset``
     - ``mce_top_120mhz_reset``
     - release 1.2

Each ECO adds these cells to its base.

.. list-table::
   :header-rows: 1

   * - level
     - change
   * - slice
     - In each collar two scan flops without reset follow ``collar_en_q``,
       with a tie cell on their reset pins, and an sg13g2_or3_1 of the three
       takes ``collar_en_q``'s place at the OR that drives BIST_EN. The
       flops join the scan chain directly behind ``collar_en_q``, whose
       output is both their data and their scan input, so a chain grows by
       two flops for each collar on it. They take the nearest clock leaf
       and scan enable buffer of the same trees that drive fewer than seven
       loads, because every such buffer drives eight at most. Twelve cells
       are legalized into free sites beside ``collar_en_q`` and no other
       cell moves.
   * - top
     - In front of the output buffer of each of ``s_axi_bvalid`` and
       ``s_axi_rvalid``, an sg13g2_nor2_2 of ``axi_aresetn`` and
       ``test_mode`` and an sg13g2_nor2b_2 that passes the valid where that
       NOR is low. The NORs take the reset pin through an sg13g2_buf_4 of
       their own beside the pin, because the pin's input buffer also drives
       the reset synchronizers 900 um away. Each valid's net, which comes
       900 um from the register file, ends at a new sg13g2_buf_8 in front
       of its gate. ``test_mode`` is taken where it reaches ``u_slice0`` on
       the spine, and sg13g2_buf_8 at most 350 um apart (six in releases
       1.0.1 and 1.1.1, seven in 1.2.1) carry it west along the spine and
       down the rows beside the west edge. Thirteen or fourteen cells are
       legalized into free sites and no other cell moves.

Each level is signed off with the limits of its base and a frozen table
whose start is the base's final database. Ports, pins, pin order, outline
and placement are kept, and the clock tree too, but for the six new flops
of the slice, which are new sinks of its leaves.

Release 1.4 derivative
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is a low-power derivative of release 1.1 for probes with a
tight thermal budget. Function, formats, latency, throughput, clocks, modes,
resets, ports and the targets of release 1.1 at 115.2 MHz stay, with three
exceptions: the block holds 24 single-port macros instead of 12 two-port
ones, the ID register reads 0x4D434C01, and the slice's utilization window
is 42% to 47% instead of 50% to 54%. Its levels are ``mce_slice_low_power``
and ``mce_top_low_power``, whose limits are those of release 1.1 with a
workload power of at most 50.0 mW a slice and 212.0 mW for the block, 10%
below release 1.1's 55.6 and 235.4 mW. The RTL, model and testbench changes
are new files and patches on the release 1.1 sources in
``lowpower/``, which ``make lowpower-source`` applies to a copy in
``build/lowpower/src``. The top's outline, pins, pin order and pin
positions, and the slice's outline, its four placements and its pin
positions are those of release 1.0. The slice gains the three fail pins
``bist_fail[5:3]`` on its spine-facing edge and nothing else.

Banks
^^^^^

Each array of the slice (reference, I accumulator, Q accumulator) is split
into two RM_IHPSG13_1P_256x32_c2_bm_bist banks. Bank 0 holds the even
positions and bank 1 the odd ones, at bank address ``position[8:1]``. A
slice holds six macros and the block 24.

.. list-table::
   :header-rows: 1

   * - wrapper
     - bank 0
     - bank 1
     - fail bits of the slice
   * - ``u_ref``
     - ``u_ref.u_bank0``
     - ``u_ref.u_bank1``
     - 0, 1
   * - ``u_acc_i``
     - ``u_acc_i.u_bank0``
     - ``u_acc_i.u_bank1``
     - 2, 3
   * - ``u_acc_q``
     - ``u_acc_q.u_bank0``
     - ``u_acc_q.u_bank1``
     - 4, 5

The wrapper ``mce_sram_banked`` replaces ``mce_sram_2p`` with the same
request ports (one read and one write a cycle, 9-bit positions, read data
three cycles after the request as before). It holds both banks, a launch
register set for each bank (memory enable, write enable, bank address and
write data), the write buffer, the read capture flops of each bank, the bank
select and the BIST collar. Addresses and enables are selected ahead of the
launch registers, which drive the macro pins directly. Both banks'
``A_DOUT`` go straight into capture flops at their pins. The bank select of
a read is registered twice beside them, and the read word is selected after
the capture flops, so no functional memory path gains a gate.

A bank's write-data register loads the write data of every write request
in that bank, launched or buffered, and of every request on the
accumulators' last emission (``write_data_launched`` below), and holds it
otherwise. A buffered write therefore keeps its data in its own bank's
register, and the write buffer holds only a valid bit, the bank and the
bank address. ``write_data_launched`` keeps its meaning: the write data of
the previous cycle's request, which the accumulator's output register reads
on the last emission, when nothing is written. It is taken from the
write-data register of the bank that the previous request addressed.

Port schedule
^^^^^^^^^^^^^

In each cycle the wrapper sees at most one read request (position ``r``),
at most one write request (position ``w``) and the write buffer, which
holds at most one entry (position ``b``). It launches onto the banks'
pins, one cycle later:

#. the read, always, into bank ``r[0]``;
#. the buffered write, when the buffer holds one and its bank is not read
   in this cycle;
#. the new write, when its bank is neither read nor drained into in this
   cycle. Otherwise the new write enters the buffer.

A read is never delayed, two writes can be launched in one cycle when they
are in different banks, and a bank sees at most one access a cycle by
construction.

Write buffer depth
^^^^^^^^^^^^^^^^^^

One entry is enough for every stream that the sequencing rules allow,
because of two facts about the requests:

* Reads in consecutive cycles are in different banks. The reference is read
  at the position of each beat, and the sequencer gives the beats of a tile
  consecutive positions (511 is followed by 0, and 512 is even). A tile
  that is cut short (framing error, flush, stream disable, core reset or
  MBIST) is followed by a tile that starts with a first emission, which
  reads no array, so at least 512 read-free beats separate the last read of
  the old tile from the first read of the new one. The accumulators are
  read as kernels leave the kernel buffer, 16 consecutive positions a
  kernel, and a kernel starts at an even position and ends at an odd one.
* Writes in consecutive cycles are in different banks. Every array is
  written as kernels leave the kernel buffer, one position a cycle, and a
  flush discards only a kernel that has not received its last voxel, so
  writes also come in whole kernels that start even and end odd. The
  accumulators' requests on the last emission, which write nothing but
  load the bank's write-data register, come from the same stream, so a
  write and such a request never fall in one cycle, and requests of either
  kind in consecutive cycles are in different banks. Without this a request
  on the last emission could overwrite the data of a buffered write.

A write enters the buffer in cycle ``t`` only when its bank ``X`` is read
in ``t``, because it cannot meet the drained entry's bank: that entry holds
the write of ``t - 1``, which is in the other bank. A read in ``t + 1``
follows the read of ``t`` and is in the other bank, so bank ``X`` is free in
``t + 1`` and the entry drains then. Every entry therefore lives exactly one
cycle, a new entry can take the place of one that drains in the same cycle,
and the buffer never has to hold two. The drain rule is to launch the entry
in the first cycle in which its bank is not read, and that is always the
next cycle. The data of the entry stays in bank ``X``'s write-data register,
because the write of ``t + 1``, if any, is in the other bank. The proof in
``lowpower/proof`` shows this for any request sequence with the two facts
above and any reset, not only for gap-free streams.

On a gap-free stream the distance from a position's read request to its
write request is 43 cycles for the reference (read on the macro pins 2
cycles after the beat is on ``vin_*``, written 45 cycles after) and 3
cycles for the accumulators (read 42 cycles after, written 45). Both are
odd, so the read and the write of a cycle are always in different banks and
the buffer is not used. A gap of odd length in one stream and not in the
other makes the two streams fall in the same bank, and the buffer then
holds one entry in each cycle of the writes that follow, until a cycle with
no write empties it. The testbench counts the cycles in which each buffer
holds an entry and reports them.

.. list-table:: sequences and the buffer
   :header-rows: 1

   * - sequence
     - buffer
   * - gap-free stream
     - never used
   * - gaps in the input
     - used after a gap of odd length, drains the cycle after each use
   * - flush of a partial kernel, framing error
     - the partial kernel is never written, so the write stream still
       comes in whole kernels
   * - tile start right after a flush
     - the first emission reads nothing, so no read follows the last read
       of the old tile for at least 512 beats
   * - stream disable, MBIST entry
     - end the tile like a flush; the slice reports idle only with every
       buffer empty, so MBIST never starts over a pending write
   * - MBIST run and exit
     - functional memory enables are low; the next tile starts with a
       first emission
   * - core reset alone
     - empties the buffer, as it discards every other part of the
       pipeline
   * - scan shift
     - test mode holds every bank in BIST mode with its BIST enables low,
       so a buffer entry shifted in cannot write; a core reset follows
       test mode

No read meets a buffered word, so the buffer has no read bypass. A buffered
entry holds the write of the previous cycle and lives for one cycle, while
a position is read again at least 496 voxels after it is written (section
Memories), so the read and the buffered write are always at different
positions. A bypass multiplexer could never be selected.

A slice reports ``idle`` only with its kernel buffer, pipeline and all
three write buffers empty.

MBIST of the derivative
^^^^^^^^^^^^^^^^^^^^^^^

The controller runs March C- over all 24 macros in parallel on the single
port, one operation a cycle, with an 8-bit address: 10 x 256 = 2,560
operations, about 2,580 cycles from the start request to ``done`` with the
guard cycles and the pipeline, against the limit of 8,000. A write drives
``BIST_MEN``, ``BIST_WEN`` and ``BIST_DIN``, and a read ``BIST_MEN`` and
``BIST_REN``. Each bank has its own comparison and sticky fail bit, and fail
bit ``6s + 2m + b`` of the top belongs to slice ``s``, array ``m`` (0
reference, 1 I accumulator, 2 Q accumulator) and bank ``b``. The guard rules
of release 1.0 hold at all 24 macros. The slice keeps its 9-bit
``bist_addr`` pin for pin compatibility, and the top drives its bit 8 low.

Each collar holds its banks' BIST_EN for two cycles after its enable, with
the same two flops as the two-port collar (section MBIST), so a core reset
during a run keeps the guard cycles at all 24 macros.

Resets of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^

The AXI reset pin gates BVALID and RVALID as in section Resets. The top
flow places the two gates beside their output pins and a copy of the pin's
inverter beside the pin, the only logic of the derivative's top outside the
spine.

Floorplan of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The six banks cannot share one row of the 2,100 um core, so the slice holds
a south row and a pair above it. The reference pair sits at the west end of
the south row, flush with the core's west edge, where voxels arrive, and
the I accumulator pair at its east end, flush with the east edge. The Q
accumulator pair stands over the I pair, flush with the east edge. Every
bank is turned with its pins up (MX), and the two banks of a pair stand
14.4 um apart, so that the pair's bank select and buffer sit in front of
their pins. A channel of 20 rows between the I pair's pins and the Q pair
holds the I wrapper's cells and carries its nets west onto the logic,
because the banks block Metal2 and Metal3 and their supply pins take most
of Metal4. The placement is ``flow/mce_slice/banks.tcl``. The slice's scan
chains neither start nor end on a flop behind a clock gate, whose early
clock would put it outside the scan ports' skew.

The derivative's top keeps the channel beside the slices free of logic
while it repairs hold, and repairs the paths from the slices' outputs to the
slice's output budget, not only to the slice's view: the budget lets a
slice output change 0.05 ns before the slice's early clock, its mean
insertion less 5%, and with the derivative slice's insertion of about 2 ns
at slow that 5% is about 0.1 ns.

Utilization of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The outline is kept while the macros shrink from 3 x 150,650 = 451,950 um2
to 6 x 49,489 = 296,930 um2 (416.64 x 118.78 um each). With about 470,000
um2 of cells after scan, tree and repair, the utilization is
(296,930 + 470,000) / 1,762,236, about 44% of the core. The window for the
derivative is 42% to 47% on the final placement. No logic is added to reach
a size.

Power of the derivative
^^^^^^^^^^^^^^^^^^^^^^^

Each slice reads and writes each array on 15 of every 16 voxel cycles. At
the typical corner the two-port macro charges 36.0 pJ a read and 42.3 pJ a
write, and the single-port 256-word macro 26.0 and 33.4 pJ, so the split
saves about 17.7 pJ a voxel an array, about 6.1 mW a slice at 115.2 MHz.
The top's own power does not fall, so the block's goal asks each slice for
about 5.9 mW. The added capture flops, bank selects, write buffers and
collars are budgeted at 0.2 mW a slice, and logic-side recovery pays for
the rest where a report shows its cause. Each recovery is kept only with
its measured gain (runs/ records the breakdown before and after).

The recovery that pays is in the clock tree. Left to itself, the tree
builder drives every leaf cluster of up to eight registers with an
sg13g2_buf_16, whose own internal power on every clock edge is several times
that of the eight clock pins it drives: 216 such leaves drew 4.9 mW of the
slice's 50.0 mW. The derivative's slice takes sg13g2_buf_4 for its leaves
(``SLICE_CTS_SINK_BUFFER``), which keeps the clock slew at the registers
under the 150 ps limit for eight sinks within a 60 um cluster. The levels
above the leaves keep the builder's choice. Clock gates in the wrappers, a
second candidate, saved 0.27 mW a slice but skewed the read path by
0.97 ns, and are not taken.
