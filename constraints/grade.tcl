# Speed grade: the core clock period and every figure that follows from it, for both levels and all modes.
#
# The period is the only input by which the grades' constraints differ. It comes from the environment variable
# MCE_CORE_PERIOD, in ns: 8.68 (115.2 MHz) for releases 1.0 and 1.1, 8.333 (120 MHz) for the 120 MHz grade. The
# Makefile exports it for every flow stage and check, and each sign-off configuration gives it to its modes. A missing
# or malformed value stops the session, so that no grade is ever timed at another grade's period by default.
if {![info exists ::env(MCE_CORE_PERIOD)]} {
  error "constraints/grade.tcl: MCE_CORE_PERIOD is not set (8.68 for releases 1.0 and 1.1, 8.333 for the 120 MHz grade)"
}
set core_period $::env(MCE_CORE_PERIOD)
if {![string is double -strict $core_period] || $core_period < 5.0 || $core_period > 10.0} {
  error "constraints/grade.tcl: MCE_CORE_PERIOD '$core_period' is no core period in ns"
}

# The AXI4-Lite clock is core_clk divided by two. It is a generated clock, so the timer derives its period from
# core_clk; the figure stands here for the reports and checks that quote it.
set axi_period [expr {2.0 * $core_period}]

# Top: the scan pins are quiet outside shift and are timed as core_clk ports with half a period each way.
set scan_pin_budget [expr {$core_period / 2.0}]

# Top: the asynchronous reset pins are bounded by one core period from the pin, in every mode.
set reset_max_delay $core_period

# Slice: port budgets, the part of a path outside the slice, counted from the mean clock arrival at the slice
# registers. They are the top's clock-to-output, buffered wire and skew against that arrival, in ns, measured in all
# four placements of the slice. None of them scales with the period, just as the specification keeps the chip's
# port delays in ns, so the slice's share of each such path is the period less the budget.
# vin_*: a drop register in the spine within about 300 um of the west pins: 0.5 ns clock to output, 0.4 ns of
# buffered wire and 0.5 ns of skew come to 1.4 ns, budgeted as 2.0 ns.
# vout_*: a pickup register as close to the east pins: 0.4 ns of wire, 0.2 ns setup and 0.5 ns of skew come to 1.1 ns.
# Timed in the top (top run 5) these paths took up to 2.096 ns at the slow corner and came up to 33 ps short of the
# mean edge at the fast one, so the budget is 2.2 ns, and the minimum -0.05 ns.
# rst_n, the MBIST bus, idle and bist_fail cross up to 1.2 mm to or from the middle of the spine: 0.5 ns clock to
# output or setup, 0.9 ns of buffered wire, 0.3 ns for the reset bypass mux and 0.5 ns of skew come to 2.2 ns,
# budgeted as 4.0 ns.
# scan_in*, scan_out* outside shift: the chains' ends in the top, budgeted as 4.0 ns, below the top pins' half period
# at either grade.
# Every other minimum is 0, so data never arrives before the mean clock edge. make handoff-placements times the top
# against these budgets in all four placements of the slice, at each grade's period.
set slice_budget(vin) 2.0
set slice_budget(vout) 2.2
set slice_budget(vout_min) -0.05
set slice_budget(spine) 4.0
set slice_budget(scan) 4.0
if {$slice_budget(scan) > $scan_pin_budget} {
  error "constraints/grade.tcl: the slice's scan budget $slice_budget(scan) ns exceeds half the period, $scan_pin_budget ns"
}

# Slice, shift mode: the top's scan pins are timed at 20 ns against the 50 ns scan_clk, which no grade changes, and
# up to 5 ns of buffered wire to and from the slice give 25 ns.
set scan_clk_period 50.0
set scan_pin_shift_budget 20.0
set slice_budget(shift) 25.0
