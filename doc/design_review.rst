Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers with no part in it, who worked concrete cases through it by reading
and arithmetic. A second reading of the plan added cases 12 to 17, a review
of the release 1.1 change added cases 18 to 21, and a review of the plan of
the 120 MHz grade (release 1.2) added cases 22 to 25, and a review of the
plan of release 1.3, which hands the grade over again with timing views in
context, added cases 26 to 30, and a review of the plan of the release 1.4
low-power derivative added cases 31 to 33 and the open check 34. Each row
gives the failing case, its severity, the fix, and the test or run that
covers it. A row whose cover is marked open has no test in place yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A core reset released in the middle of an emission makes that beat
       position 0 for good, so kernels straddle emissions and half a kernel
       never leaves.
     - high
     - The sequencer starts a tile only at a tile start, checks the flags of
       every beat, flushes the partial kernel and waits for the next tile
       start (specification, Sequencing).
     - testbench runs framing and reset_core, checked against the model
   * - 2
     - A kernel length that does not divide 512 (10, say) makes two kernels
       complete two cycles apart while the angle unit is busy.
     - high
     - Only 8 and 16 are allowed, and elaboration stops for other values.
     - the check in mce_pkg; all runs at 16
   * - 3
     - MBIST started while the slices still drain changes BIST_EN while a
       functional MEN is high, and a cut kernel waits forever.
     - high
     - Disable flushes, each slice reports idle, the controller waits for
       idle, keeps two idle cycles at the collars around each BIST_EN change
       and blocks the stream for two cycles after it.
     - testbench run mbist, which starts MBIST in the middle of a kernel,
       with the guard assertion in the macro model
   * - 4
     - The register that feeds each slice's reset is a scan flop, so shifting
       a 0 through it clears every slice flop in the middle of shift.
     - high
     - The test-mode bypass mux sits after the last register of every reset
       path, at each slice's reset too.
     - the scan shift simulation through all 18 chains with an alternating
       pattern (own checks), passed on the final netlists of both levels
   * - 5
     - A zero correlation (a kernel outside the previous field) makes the
       CORDIC return about 100 degrees.
     - medium
     - Both parts of the correlation in [-1024, 1023] pass the kernel
       unrotated ([-256, 255] in release 1.0, see case 18).
     - model tests and testbench run extreme
   * - 6
     - Cosine taken as the sine of pi/2 minus the reduced angle has the wrong
       sign at 135 degrees, and a 14-bit reduced angle wraps at 0 degrees.
     - high
     - Cosine is the sine of the angle plus a quarter turn through the full
       quadrant reduction, with a 15-bit reduced angle.
     - model tests at 0, +-90, +-135, 180 degrees and over every angle; the
       same vectors through the RTL evaluator
   * - 7
     - The kernel buffer was sized as two kernels, and the sizing parameter
       moves only about 2% of a slice.
     - medium
     - The buffer depth is derived (specification, Kernel buffer depth), the
       RTL asserts that it never overflows, and the kernel length is set from
       the first synthesis.
     - the occupancy assertion in every testbench run; the trial synthesis
       record
   * - 8
     - With gaps, "written within 52 cycles" and the latency bound fail.
     - medium
     - The collision argument rests on the write landing about 20 cycles
       after the kernel's last voxel and 496 voxels before the next read;
       latency is specified for a gap-free stream.
     - the no-collision assertion in the macro model on the gaps run;
       latency_cycles from the workload run
   * - 9
     - With the tree's real clock slew the SRAM input hold fails on all 600
       address and data pins at both corners.
     - high
     - The macro clocks are tapped at least 0.8 ns early, and delay cells
       cover the rest.
     - slice run 9 (the tap leads the mean register arrival by 1.02 ns at
       the slow corner and 0.43 ns at the fast one, leaving +0.54 and
       +0.24 ns of hold at the macro inputs) and the slice's sign-off timing
       at both corners
   * - 10
     - The clock trunk through a cell-free channel has a slew of about
       0.55 ns at the mux.
     - medium
     - The channel may hold repeaters and clock buffers, and the clock inputs
       run up it on TopMetal1.
     - sign-off's clock-pin slew on the final layouts: 43.2 ps at the top
       (top run 4) and 57.8 ps in the slice (slice run 9)
   * - 11
     - The divider was reset by the core reset, so a core reset stopped
       axi_clk_out and froze the AXI master.
     - medium
     - The divider is reset only from the AXI reset, synchronized.
     - testbench run reset_core (axi_clk_out keeps running, the register
       file answers)
   * - 12
     - An AXI reset asserted alone clears the stream enable between clock
       edges, so core flops sample a changing value; a core reset likewise
       changes status that the register file captures.
     - high
     - Both edges of both resets are synchronized into core_clk, so every
       register of either domain changes only on a clock edge and the paths
       between the domains stay timed.
     - testbench runs reset_core, reset_axi and reset_both; setup and hold of
       the reset paths in sign-off timing
   * - 13
     - A divider held in reset stops axi_clk_out, or runs it at the core
       rate, so the outside master cannot finish its own reset.
     - medium
     - The divider keeps toggling through an AXI reset and is only cleared
       for one cycle when the reset asserts; the minimum AXI reset length is
       given in axi_clk_out cycles.
     - testbench run reset_axi (axi_clk_out never stops)
   * - 14
     - After a tile cut short on its last emission, a scan converter that
       counts 512 beats cannot find the next tile's start.
     - medium
     - ``out_first`` marks the first output beat of every tile, and the
       interface says that a tile may be cut short.
     - testbench runs reset_core and framing (outputs resume with
       ``out_first``)
   * - 15
     - The plan never said what the four lanes carry, so a kernel could span
       64 depths of one line.
     - medium
     - Each lane carries its own scan line with depth advancing one per beat,
       and lines are multiples of the kernel length; this is an integration
       requirement on the beamformer.
     - specification, Function and rates; integration notes
   * - 16
     - With case analysis on scan_en in every mode its setup and hold are
       never checked, so the last shift edge can race it.
     - medium
     - In shift mode scan_en has no case analysis and is timed from its pin
       to every scan flop and clock gate.
     - sign-off timing in the shift mode
   * - 17
     - A slice has no flush input and no idle output, so after a disable
       MBIST can wait forever on a partial kernel.
     - high
     - The slice has ``vin_flush``, in order with ``vin_*``, and ``idle``;
       the controller samples idle only after the flush has reached every
       slice.
     - testbench run mbist_guard (a request in the middle of a kernel)
   * - 18
     - With a zero bound of [-4096, 4095] a noise-free echo of 15 LSB that
       turns 20 degrees an emission gives R = (3383, 1231), is passed
       unrotated on every emission and compounds to 30 instead of 240,
       18 dB down, although its phase is known to about 12 degrees.
     - high
     - The bound is [-1024, 1023], 2.8 standard deviations of a noise-only
       R at 8 LSB, which keeps echoes above about 8 LSB aligned
       (specification, Zero correlation and bypass).
     - model tests of the bound at its edges on each axis and sign and at
       the release 1.0 edges (``test_zero_threshold``,
       ``test_zero_threshold_in_slice``, ``test_zero_bound_case_coverage``),
       an echo of 10 LSB kept aligned (``test_weak_echo_case_stays_aligned``)
       and the cases extreme, zero_bound and weak_echo, whose output the
       release 1.0 bound changes (``test_cases_tell_releases_apart``);
       the generated cases zero_bound and weak_echo through the testbench
       runs of the same names and the extreme run; the CORDIC unit vectors
       at the new edges
   * - 19
     - The ID of release 1.1 ends in 0x02 instead of 0x01, which clears
       bit 0 and sets bit 1. The constant is folded into the read
       multiplexer and leaves no gate for bit 1 to reuse, and the final
       layout has fill in every free site. A change that needs a cell would
       break a freeze of the base layers.
     - high
     - The method was settled on the release 1.0 netlist first. The slice
       change is metal only and keeps the base layers. The top's frozen
       table keeps the placement, and its three new cells take fill sites.
     - the frozen check of the top ECO level and its equivalence with the
       patched RTL in sign-off
   * - 20
     - Routed databases are not committed, so a frozen start named after
       the run of record does not exist in a clean checkout and is missing
       at ``make signoff``.
     - high
     - The start is the release 1.0 final database that the same make run
       builds first, and the ECO scripts find every object by query on it.
     - the runs of record of releases 1.1 and 1.2, each one ``make
       signoff`` from a clean checkout (``runs/eco_1_release_1_1.rst``,
       ``runs/grade_120_record.rst``)
   * - 21
     - Document changes kept only as a patch beside the RTL would leave the
       documents describing release 1.0 for a release 1.1 layout, and those
       handed over with it would give ID 0x4D434501 and the bound
       [-256, 255].
     - medium
     - ``eco/eco1`` holds only the RTL, model and test-case patches. The
       documents describe release 1.1 and give the values of release 1.0
       where they differ.
     - testbench run axi, which reads the new ID, and the bound cases of
       case 18
   * - 22
     - The rule for RTL changes kept the grade's RTL that of release 1.1
       and so shut off the latency reserve. The block takes 50 of its 60
       cycles and the slice 46 of its 52, and the slice's rotator path is
       forecast to keep +0.013 ns at 8.333 ns, yet a path that missed could
       not be given a pipeline stage.
     - medium
     - An RTL patch may add a pipeline stage if the locked testbench passes
       it unchanged and the latency stays within 60 cycles (52 in the
       slice). The grade needed no RTL change.
     - latency_cycles of the workload run and the comparison with the model,
       on the grade's RTL and netlists (sign-off of ``mce_slice_120mhz`` and
       ``mce_top_120mhz``); run of record, see
       ``runs/grade_120_record.rst``
   * - 23
     - The margin forecast moved every path by the 0.347 ns of the period
       step. Paths between AXI clock edges alone lose 0.694 ns, the scan
       ports outside shift 0.174 ns and shift paths nothing, so ``scan_in``
       was put at -0.126 ns where the forecast by class gives +0.047 ns.
     - low
     - The forecast is made by path class, each class losing what its clock
       edges lose, with the AXI-clocked paths read from the sign-off
       reports of release 1.0.
     - ``runs/grade_120_forecast.rst`` (``scripts/path_classes.py``) and
       the before-and-after table of the grade's run of record, see
       ``runs/grade_120_record.rst``
   * - 24
     - The plan listed scan shift among the at-speed runs at 8.333 ns.
       Shift runs on scan_clk, which is 50 ns in every grade and is timed
       at that period only.
     - low
     - MBIST runs with core_clk at 8.333 ns and scan shift with scan_clk at
       50 ns, each at the slow and the fast corner.
     - ``make atspeed-120mhz`` on the grade's final netlists; run of record,
       see ``runs/grade_120_record.rst``
   * - 25
     - The grid is kept while the average currents, and with them the
       static drop, rise with the clock by a factor of 1.042. The plan gave
       no drop figure for the grade.
     - low
     - The grid of release 1.0 is kept, and the drop of each level at
       120 MHz is given (integration notes, Power).
     - sign-off's IR check of ``mce_slice_120mhz`` and ``mce_top_120mhz``
       and the IR-drop split of ``make checks-120mhz``; run of record, see
       ``runs/grade_120_record.rst``
   * - 26
     - A min and max pair of top views that puts the setup arcs in one file
       and the hold arcs in the other loses one kind of check. OpenSTA
       builds a parent's graph from the library read first and takes only
       matching arcs from the other, so a parent has no hold check at the
       top's inputs, or no setup check if it reads them the other way, and a
       parent that reads one file per corner loses one kind entirely.
     - high
     - Both files of a corner carry the same check arcs with the same
       values and differ only in the output arcs' delay and transition
       tables. A parent that reads one file takes the max view, and the
       integration notes give by port what that leaves kind on hold.
     - the parent check, which compares each pair structurally and fails a
       port class that has a check in flat timing and none in the parent;
       seen to fail on a pair whose min file lacks the hold arcs
       (``runs/release_13_views.rst``)
   * - 27
     - Slice output arcs timed at one clk edge stay kind on hold. At the
       largest clk edge the fast view's clock-to-output is too long for
       hold at the top registers that slice outputs feed.
     - high
     - Output arcs take clk at its largest edge in the slow and typical
       views and at its smallest in the fast view. An output of the top
       with more than one internal path gets the early path in the top's
       min view.
     - the record's comparison of hold at the 207 top registers fed by a
       slice output, sign-off against flat timing, at every corner, and the
       parent check on the scan class (``runs/release_13_views.rst``)
   * - 28
     - Timing every slice instance at the worst edges of all four could
       take a thin path below zero, while the release keeps the layout and
       demands a pass.
     - high
     - The top's sign-off is run on the views in context in all three modes
       before the rest is built on them, and every path whose flat slack
       lies below the views' pessimism is listed. Had it missed, the arcs
       would be timed at each instance's own pair of edges. It passed, and
       no path was listed.
     - the trial sign-off of the grade's top on the views in context and the
       run of record, with the path-by-path comparison against flat timing
       (``runs/release_13_views.rst``)
   * - 29
     - The clk pin's setup arcs are timed at its smallest edge, so taken
       literally its ``max_transition`` would fail the slew check at the
       other instances, and no ``max_transition`` can flag a parent that
       drives a pin faster than the hold arcs assume.
     - medium
     - Every input pin, clk included, takes its largest budgeted edge as
       ``max_transition``. The smallest is given in the integration notes
       and held by the project's budget check, which reads every slice
       pin's transition in the built top at each corner.
     - ``make check-transitions-120mhz`` on the grade's top, and its failure
       on a budget narrowed at one pin
   * - 30
     - The top's own views repeat the slice views' fault one level up.
       Their scalar check arcs hold the transition that the constraints'
       driving cell gives, so a chip that drives an input slower is timed
       kind, and a slower clk edge makes the hold and output arcs kind.
     - medium
     - Every input of the top gets a transition budget by corner, the
       largest edge from sign-off's driving cell and the smallest from the
       kit's strongest buffer, carried as ``max_transition`` and used for
       the check arcs as in the slice.
     - the parent check and the budget tables of the integration notes
       (section Transition budgets)
   * - 31
     - The block's power goal leaves no room for the logic that the banks
       add. The top's own power does not fall, so 212.0 mW asks each slice
       for 5.9 mW, the macros give about 6.1 mW, and the capture flops,
       bank selects, write buffers and extra collars cost 0.4 mW or more,
       so the block would land near 212.6 mW. The plan's macro power also
       assumed an access on every cycle, where 15 of 16 is the rate.
     - high
     - The estimate subtracts the added logic and budgets it at 0.2 mW a
       slice, and names the recovery that pays for the rest: a clock gate
       on each bank's capture flops, power-aware sizing, gates on
       registers that hold between kernels and the top's share. The goal
       stays (specification, Power of the derivative).
     - sign-off's power figures of both derivative levels and the
       breakdown before (``runs/power_1_release_1_1.rst``) and after
       (``runs/lowpower_3_slice_run.rst``, ``runs/lowpower_7_clock_leaves.rst``);
       the added logic costs 5.0 mW a slice, not 0.2 mW, and the clock
       tree's leaves, sized down from buf_16 to buf_4, pay for it: 46.50 mW
       a slice and 199.43 mW for the block (slice run 6, top run 4)
   * - 32
     - Utilization was not named as an exception. With the outline kept
       and the macros down from 451,950 to 296,930 um2 the slice lands
       near 44%, so the window of 50% to 54% fails on the first placement,
       while logic added to reach a size is ruled out.
     - medium
     - Utilization is the derivative's third exception, with its own window
       of 42% to 47% on the final placement (specification, Utilization of
       the derivative).
     - the floorplan check on the derivative's placement in CI and on its
       final database
   * - 33
     - The write buffer's read bypass can never be used. A write waits only
       when the read of that cycle is in its bank, the next read is in the
       other bank or absent, and a position is read again only after at
       least 496 voxels, so a bypass multiplexer could never be selected
       and no test could cover it.
     - low
     - No bypass. The specification gives the reason, and each array's
       gap-free read-to-write distance is odd (43 cycles for the reference,
       3 for the accumulators, as the latency table places them), so the
       buffer is used only after gaps.
     - the proof of the wrapper (no read address matches a valid buffer
       entry, the buffer never overflows) and the testbench's assertion of
       the same at the wrappers, with its count of buffer use
   * - 34
     - Open check, not a fault as shown. The single-port macro's VDDARRAY
       pins on Metal4 cover 73.31 um of its 118.78 um height, against
       166.36 um on the two-port macro, so Metal5 straps at the release 1.0
       pitch and offset may miss them.
     - medium
     - The strap pitch and offset are checked against every bank's Metal4
       supply pins, and every VDD, VDDARRAY and VSS pin of all six banks
       must be joined to the grid. The IR drop is measured again against
       1.5% a level.
     - ``scripts/pdn_check_banks.py`` in ``make slice-lowpower-checks``,
       which found every supply pin of the six banks joined by a Metal4 to
       Metal5 via at the release 1.0 pitch and offset and fails on a bank
       left unjoined, and sign-off's IR check on the derivative's slice
       (0.114% in run 3)
