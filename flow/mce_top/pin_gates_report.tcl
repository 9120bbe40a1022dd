# Pin-to-pin timing of the gates that TOP_PIN_GATES holds beside their pins: the final database with sign-off's slow
# parasitics and the func constraints, whose reset bound of one core period leaves 0.88 ns after the outputs' budget.
# Sign-off's own slack check times the same paths; this report gives their figures and fails on a miss or on a path
# that is not found.
source flow/mce_top/common.tcl
foreach name {TOP_PIN_GATES TOP_PIN_GATE_SOURCE PIN_GATES_SPEF PIN_GATES_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "pin_gates_report: $name is not set" }
}
read_stage final slow
read_spef $::env(PIN_GATES_SPEF)
set ::clock_tree_built 1
read_sdc constraints/mce_top/func.sdc
set_propagated_clock [all_clocks]

set out [open $::env(PIN_GATES_REPORT) w]
set missed 0
foreach name $::env(TOP_PIN_GATES) {
  set paths [find_timing_paths -from [get_ports $::env(TOP_PIN_GATE_SOURCE)] -to [get_ports $name] -path_delay max]
  if {[llength $paths] != 1} { error "pin_gates_report: [llength $paths] paths from $::env(TOP_PIN_GATE_SOURCE) to $name" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  if {![string is double -strict $slack]} { error "pin_gates_report: no slack to $name" }
  puts $out [format "%s %s arrival %.3f ns slack %+.3f ns" $::env(TOP_PIN_GATE_SOURCE) $name $arrival $slack]
  if {$slack < 0} { incr missed }
}
close $out
report_checks -from [get_ports $::env(TOP_PIN_GATE_SOURCE)] -to [get_ports $::env(TOP_PIN_GATES)] -group_path_count 2 \
  -format full_clock_expanded -fields {input_pin} -digits 3
if {$missed} { error "pin_gates_report: $missed pin-to-pin paths miss" }
