Reference model
===============

``model/mce_model.py`` is the bit-exact model of the engine. It implements
the sections Arithmetic and Sequencing of the specification (Gauze-MCE
specification) in integers, and the RTL must match it on every output bit.
Floating point appears only at import, where the ATAN table, the breakpoints
``KU`` and ``LU`` and the twelve spline coefficients are derived and checked
against the tables of the specification. The model needs Python 3.11 and
numpy.

The model of release 1.1 is this file with the model patch of ``eco/eco1``
applied, and so are its tests and its case generator. ``make eco1-source``
writes the patched copy to ``build/eco1/src`` and generates its cases there,
and ``make ci`` runs the tests of both releases' models. This document
describes release 1.1 and gives the values of release 1.0 where they differ.

The model knows the order of events, not their timing. It has no clock, no
gaps, no latency and no AXI4-Lite interface. Beats go in, and output beats
come out in the order in which the engine must send them.

Functions
---------

.. list-table::
   :header-rows: 1

   * - name
     - result
   * - ``ATAN``, ``KU``, ``LU``, ``SPLINE``, ``KERNEL_LENGTH``
     - the constants of the specification (``SPLINE`` holds ``(A, B, C, D)``
       for intervals 1 to 3)
   * - ``ZERO_LOW``, ``ZERO_HIGH``, ``RELEASE_1_0_ZERO``
     - the zero bound, -1024 and 1023, and that of release 1.0 as a pair,
       ``(-256, 255)``
   * - ``sincos(theta)``
     - ``(cos, sin)``, 12-bit signed, of a 16-bit binary angle
   * - ``angle(r_re, r_im)``
     - ``theta``, 16-bit unsigned, after the scaling shift and 16 CORDIC
       iterations
   * - ``is_zero(r_re, r_im, bounds)``
     - true when both parts lie in ``bounds``, by default
       ``(ZERO_LOW, ZERO_HIGH)``
   * - ``correlate(x, ref)``
     - ``(r_re, r_im)``, the exact sum of ``x * conj(ref)`` over a kernel
   * - ``rotate(v, c, s, bypass)``
     - ``(wi, wq)`` with 11 fraction bits
   * - ``new_reference(w)``, ``increment(w)``
     - the saturated 16-bit reference and the accumulator increment ``d``
   * - ``accumulate(acc, d)``, ``output(acc, d)``
     - the 32-bit accumulator sum and the rounded 24-bit output
   * - ``pack_beat``, ``unpack_beat``, ``pack_output``, ``unpack_output``
     - conversion between voxel lists and the 128-bit and 192-bit words

Voxels are ``(i, q)`` tuples of Python integers.

Slice and Engine
----------------

``Slice`` holds one slice's 512-word reference and its two accumulator
memories. ``feed(addr, first, last, voxel)`` takes one voxel and returns the
output voxels that it completes, each as ``(first, (i, q))`` where ``first``
marks position 0. A kernel is processed when its last voxel arrives, which is
equivalent to the RTL because no position is read again before its write.
``flush()`` drops the partial kernel. Every processed kernel leaves a
``KernelRecord`` in ``records`` with its correlation, its zero-rule decision,
its angle and its coefficients, for debugging a mismatch.
``Slice(seed=n)`` starts from random memory contents. ``Slice`` and
``Engine`` take ``zero_bounds``, which defaults to the release 1.1 bound.
Given ``RELEASE_1_0_ZERO``, they compute release 1.0, which the tests use to
show that a case tells the two releases apart.

``Engine`` is ``mce_top`` seen at its ports. ``run(items)`` takes beats
``(first, last, data128)`` and event names in order and returns the output
beats ``(first, data192)``. The events are ``disable``, ``enable``,
``core_reset`` and ``mbist``. The engine starts with the stream enabled and
the sequencer waiting for a tile start. Lane ``n`` of every beat goes to
``Slice`` ``n``, and the output beat holds lane ``n`` in bits
``[48n+47:48n]`` with I in the low 24 bits.

.. list-table::
   :header-rows: 1

   * - counter
     - meaning
   * - ``tiles_completed``
     - tiles that reached their 8,192nd beat since construction or the last
       ``core_reset`` (the TILE_COUNT register)
   * - ``tiles_started``
     - tile starts, including those that were cut short
   * - ``framing_errors``
     - beats that ended a tile by their flags (the framing error bit is set
       when this count rises)
   * - ``mbist_refused``
     - ``mbist`` events that came while the stream was enabled

The specification leaves a few cases open, and the model decides them as
follows. The testbench must not depend on them until the specification
settles them.

* A beat with both ``in_first`` and ``in_last`` never starts a tile. Inside a
  tile it is a framing error like any other wrong flag. The generated cases
  contain no such beat.
* ``enable`` arms the tile start only when the stream was disabled, because
  writing 1 to an enabled stream changes nothing.
* ``mbist`` with the stream disabled clears every memory to zero, which is
  the state that March C- leaves, and the next beat with ``in_first`` starts
  a tile. With the stream enabled it is refused and changes nothing else.
* ``core_reset`` ends the tile and clears ``tiles_completed``. The model
  still emits every kernel that was complete before the reset, but the RTL
  loses those still in its pipeline. Outputs are therefore compared from the
  first tile that starts after the reset.

The memories start as zeros. The first emission of a tile never reads them,
because it is bypassed and writes ``d`` into the accumulators, so the start
contents never reach an output. A test runs two tiles from random contents to
show this.

Accuracy
--------

These figures were measured on the model of release 1.0. Only the zero
test differs in release 1.1, so the first three hold for both releases. The
test of the release 1.1 zero box prints its worst error, which is not
recorded here. Every row but the first is asserted by the tests, the last
two by those of the release named.

.. list-table::
   :header-rows: 1

   * - quantity
     - worst error
     - asserted bound
   * - cubic before rounding, against sine over the quarter wave
     - 1.29e-4
     - not asserted
   * - ``sincos`` over all 65,536 angles, against ``2048 * cos`` and
       ``2048 * sin`` (limited to 2047)
     - 0.756 LSB
     - 0.76 LSB
   * - ``angle`` over 50,000 random vectors with magnitude from 2^12 to
       2^35, against ``atan2``
     - 3.84 binary-angle LSB
     - 4 LSB
   * - ``angle`` over every vector outside the zero box with both parts in
       [-1064, 1064], release 1.1
     - not recorded
     - 5 LSB
   * - ``angle`` over every vector outside the zero box of release 1.0 with
       both parts in [-320, 320], release 1.0
     - 11.3 binary-angle LSB (at R = (-133, -280))
     - 12 LSB

One binary-angle LSB is 2 pi / 65536 rad. The error grows near the zero box
because the scaling shift is 0 there and the vector enters the CORDIC with
few significant bits. Outside the release 1.1 box one part of the vector is
at least 1024 in magnitude, so the bound asserted there is tighter.
``ATAN[15]`` is 0, so the sixteenth iteration never changes ``theta``.

Tests
-----

``python3 -m pytest model`` runs the tests of the model, in the checkout for
release 1.0 and in the patched copy for release 1.1. They cover the
cardinal angles of ``sincos`` and its whole circle, ``angle`` against
``atan2``, the zero bound on both sides of each edge on each axis and sign,
the release 1.0 edges (inside the release 1.1 bound, and on both sides of
the release 1.0 bound with ``RELEASE_1_0_ZERO``), rotation of full-scale
voxels, the alignment of a kernel whose second emission is the first turned
by a known angle, and the engine on good tiles, on kernel length 8 and on
malformed streams, each against a direct computation kernel by kernel. The
last tests read the generated case files back through an independent parser
and check that regenerating them gives the same bytes. Three tests use the
added cases. Every slice must meet every probe of zero_bound with the
expected decision, the 10 LSB echoes of weak_echo must be turned on every
emission after the first and compound with a gain over 15 against the first
emission, and the cases extreme, zero_bound and weak_echo must give other
outputs with the release 1.0 bound.

Generated cases
---------------

``python3 model/gen_cases.py`` writes the cases into ``tests/cases`` of its
own tree from fixed seeds, so the files are the same on every run. Each file
begins with a comment line that names its generator. The voxel data of a
realistic tile is speckle. Every lane carries its own scan line of complex
scatterers through a short pulse, with bright and dark depths. Each emission
turns the line by a phase that drifts with emission and with depth (up to
about 0.4 rad an emission at full depth) plus a random walk, and mixes it 9
to 1 with fresh speckle of the same peak, then adds noise of 150 rms per
part. Voxel magnitudes reach about 21,000 and nothing is clipped.

.. list-table::
   :header-rows: 1

   * - case
     - contents
   * - workload
     - three realistic tiles back to back without gaps
   * - gaps
     - one realistic tile with random gaps (6% of the beats, 1 to 40
       cycles), a 40-cycle gap in a middle emission and gaps of 300 and 37
       cycles inside kernels of the last emission
   * - framing
     - beats before any tile start, then tiles with a short first emission,
       an overlong first emission, ``in_last`` on emission 2, ``in_first`` on
       a beat of emission 1 and a last emission cut after 200 beats by the
       next tile, then one good tile followed by 8 extra beats with
       ``in_last``
   * - extreme
     - one tile whose kernels are all zero, have a zero reference, hold
       full-scale voxels (``+32767`` and ``-32768`` in both parts, and
       ``-32768`` throughout, which needs the largest scaling shift of 21),
       turn by 180, 90 and -90 degrees between emissions, or probe the
       release 1.0 bound with correlations of exactly 255, 256, -256 and
       -257 in either part, all passed unrotated in release 1.1
   * - zero_bound
     - one tile whose kernels carry a unit reference on voxel 0, so that on
       every third emission R equals a probe: both sides of each edge of the
       bound on each axis and sign, corners, mixed pairs and the
       release 1.0 edges, 34 probes that every slice meets. The other 14
       voxels of a probe emission are large and have a zero reference, so
       the output shows whether the kernel was turned.
   * - weak_echo
     - one tile whose kernels hold in turn two echoes of 10 LSB, noise of
       8 LSB rms a part and an echo of 7 LSB, each lane turning by its own
       rate (0.35, -0.6, 0.785 and -0.2 rad an emission) plus a random walk
   * - clean
     - one realistic tile without gaps, for use after a reset, MBIST or
       disable

The generator checks both added cases before it writes them. In each, a
kernel's output must differ from that of release 1.0 exactly where the
release 1.0 bound decides one of its emissions otherwise. In weak_echo the
10 LSB echoes must be turned on every emission after the first and
compound to over 0.9 of the full gain of 16, the 7 LSB echoes must never be
turned, and no noise kernel may be turned on more than two emissions.

The framing case ends six tiles with a framing error and completes one. Its
output holds the 192 voxels of the twelve complete kernels of the cut last
emission, then the good tile. The extra beats after the good tile come
outside a tile, so they are discarded without an error.

Input words are 160 bits (40 hex digits) and output words 200 bits (50 hex
digits). The first data word of each file holds the number of words that
follow, in its low bits, and ``$readmemh`` skips the comment lines.

.. list-table::
   :header-rows: 1

   * - file
     - bits
     - field
   * - ``<case>.in.hex``
     - 159:144
     - idle cycles (``in_valid`` low) before the beat
   * -
     - 143:130
     - zero
   * -
     - 129
     - ``in_last``
   * -
     - 128
     - ``in_first``
   * -
     - 127:0
     - ``in_data``
   * - ``<case>.out.hex``
     - 199:193
     - zero
   * -
     - 192
     - ``out_first``
   * -
     - 191:0
     - ``out_data``

The generator writes a summary with the cases. A kernel counts once per
slice, and the zero rule at the edge counts kernels passed with a part of R
at exactly 1023 or -1024. The table below is the summary of the release 1.0
cases in ``tests/cases``, whose edge is 255 or -256. That of release 1.1,
with the two added cases, is written beside its cases in the patched copy.

.. include:: ../tests/cases/summary.rst
