source flow/mce_top/common.tcl
set step $::env(TIMING_ECO_STEP)
set stage $::env(TIMING_ECO_DB)
set mode $::env(TIMING_ECO_MODE)
read_stage $stage slow
set block [ord::get_db_block]

# Sign-off times the slow corner with the extracted capacitance scaled by 1.12, which the flow's own extraction leaves
# out. Long wire-bound paths read up to 0.43 ns slower there (the shift-mode reset bound in the 120 MHz grade's first
# top), so the routed top is timed so in each mode, and repaired only where that misses.
set spef $build/${stage}_slow.spef
if {$step eq "check" && $mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $build/$stage.spef
  set in [open $build/$stage.spef]
  set text [read $in]
  close $in
  if {[regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT 1.12 PF} text] != 1} { error "timing_eco: no C_UNIT line in $stage.spef" }
  set out [open $spef w]
  puts -nonewline $out $text
  close $out
}
if {![file exists $spef]} { error "timing_eco: no $spef" }
# The parasitics come ahead of the constraints, because the port budgets count from the register nearest the mean
# clock arrival. Read afterwards, that register was chosen from arrivals without wires, and the check read the scan
# inputs 0.071 ns kinder than sign-off (+0.4664 against +0.3953 ns on the grade's top run 4).
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/mce_top/$mode.sdc
set_propagated_clock [all_clocks]

if {$step eq "check"} {
  set worst [sta::worst_slack -max]
  if {![string is double -strict $worst] || abs($worst) > 1e6} { error "timing_eco: no setup slack in $mode" }
  set file [open $build/reports/timing_eco_${stage}_$mode.txt w]
  puts $file [format "%s %.4f %d" $mode $worst [sta::endpoint_violation_count max]]
  close $file
  puts [format "timing_eco: %s, %s, worst setup %.4f ns, %d endpoints miss" $stage $mode $worst \
    [sta::endpoint_violation_count max]]
  report_checks -path_delay max -group_path_count 5 -format end
  exit
}

# repair of the missing paths in this mode; only new and resized cells move, and only their nets are routed again
if {$step ne "fix"} { error "timing_eco: unknown step $step" }
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "timing_eco: cells added or resized: [llength $changed]"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $build/reports/timing_eco_drc.rpt -verbose 1
if {![design_is_routed]} { error "timing_eco: unrouted nets left" }
set file [open $build/reports/timing_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
if {$violations} { error "timing_eco: $violations routing violations left, see timing_eco_drc.rpt" }
check_antennas -report_file $build/reports/timing_eco_antennas.rpt
write_stage eco_timing
