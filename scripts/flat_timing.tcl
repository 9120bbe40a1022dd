set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]

proc need {path} {
  if {![file isfile $path]} { error "flat_timing: missing $path" }
  return $path
}

# Libraries of one corner, the files the sign-off sessions of both levels read: the standard cells from the ORFS
# platform (FLOW_HOME, /opt/orfs/flow unless the environment names another, as in the Makefile) and the SRAM from the
# kit. The kit's own sg13g2_stdcell views are a later revision (0.1.4 against the platform's 0.1.3) that no sign-off
# session reads: their input pins carry real rise and fall capacitance ranges where the platform's have one value,
# and the timer takes the top of a range for late paths and the bottom for early ones, which put about 0.29 ns more
# on a 36-stage slice path and 0.03 ns more skew (runs/grade_120_trace.rst).
set flow_home [expr {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne "" ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set stdcell_lib $flow_home/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
if {[info exists ::env(SLICE_SRAM)] && $::env(SLICE_SRAM) ne ""} { set sram $::env(SLICE_SRAM) }
switch $corner {
  slow { set libraries [list $stdcell_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                             $sram_lib/${sram}_slow_1p08V_125C.lib] }
  fast { set libraries [list $stdcell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $sram_lib/${sram}_fast_1p32V_m55C.lib] }
  typ  { set libraries [list $stdcell_lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                             $sram_lib/${sram}_typ_1p20V_25C.lib] }
  default { error "flat_timing: unknown corner $corner" }
}
foreach library $libraries {
  puts "flat_timing: liberty [need $library]"
  read_liberty $library
}

# both levels, linked flat
read_verilog [need $::env(FLAT_SLICE_NETLIST)]
read_verilog [need $::env(FLAT_TOP_NETLIST)]
link_design mce_top

set slices [get_cells -filter "ref_name == mce_slice" u_slice*]
if {[llength $slices] != 4} { error "flat_timing: expected four mce_slice instances, found [llength $slices]" }
set slice_names [lmap slice $slices { get_full_name $slice }]
foreach slice $slice_names {
  if {[llength [get_cells $slice/*]] == 0} { error "flat_timing: $slice is a black box" }
}

# parasitics of each level, the slice's once for every copy
proc read_parasitics {} {
  read_spef [need $::env(FLAT_TOP_SPEF)]
  foreach slice $::slice_names {
    read_spef -path $slice [need $::env(FLAT_SLICE_SPEF)]
  }
}

# every loaded net annotated; unused ports and macro outputs drive nothing and have no parasitics
proc check_parasitics {} {
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $text -> unannotated partial]} {
    error "flat_timing: no annotation report"
  }
  if {$partial > 0} { error "flat_timing: $partial drivers are partially annotated" }
  set listed 0
  set bare {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[string match "Found * partially *" $name]} break
    if {$name eq "" || [string match "Found *" $name]} continue
    incr listed
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "flat_timing: unannotated driver $name is neither a pin nor a port"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend bare $name
    }
  }
  if {$listed != $unannotated} { error "flat_timing: annotation report lists $listed of $unannotated drivers" }
  if {[llength $bare]} {
    error "flat_timing: [llength $bare] loaded drivers have no parasitics, such as [lrange $bare 0 4]"
  }
  puts "flat_timing: every loaded driver annotated, $unannotated drivers without loads"
}

if {$estimate} {
  puts "flat_timing: no parasitics read and ideal clocks (estimate run, not valid for sign-off)"
} else {
  read_parasitics
  check_parasitics
}

set ::clock_tree_built [expr {!$estimate}]
set effective [expr {[info exists ::env(FLAT_EFFECTIVE_SDC)] && $::env(FLAT_EFFECTIVE_SDC) ne ""}]
if {$effective} {
  # The top's sign-off constraints, with every port budget counted from the reference pin that sign-off chose among
  # the top's own registers. write_sdc names no units, so the file is read in the units it was written in, and the
  # session's own are restored for the reports. Any warning, such as an object missing from the flat design, stops
  # the session, because the constraint would otherwise be dropped without a trace.
  set sdc [need $::env(FLAT_EFFECTIVE_SDC)]
  set units {}
  foreach unit {time capacitance resistance} {
    lappend units -$unit [sta::unit_scale_abbreviation $unit][sta::unit_suffix $unit]
  }
  set_cmd_units {*}$::env(FLAT_EFFECTIVE_UNITS)
  sta::redirect_string_begin
  set status [catch { read_sdc $sdc } message]
  set text [sta::redirect_string_end]
  set_cmd_units {*}$units
  puts -nonewline $text
  if {$status} { error "flat_timing: $sdc: $message" }
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings} { error "flat_timing: $warnings warnings reading $sdc" }

  set file [open $sdc]
  set references {}
  foreach {match pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} [read $file]] { dict set references $pin 1 }
  close $file
  puts "flat_timing: constraints $sdc, units $::env(FLAT_EFFECTIVE_UNITS), port budgets from [join [dict keys $references] {, }]"
} else {
  # The mode's SDC, read from the project's root with the variables that the sign-off sessions give it. Once the tree
  # is built, its port budgets count from the mean arrival at every register of the flat design, slice registers and
  # SRAM clock pins included. An estimate run keeps the clocks ideal, because it serves databases from before the
  # tree. The period comes from MCE_CORE_PERIOD through constraints/grade.tcl.
  set root [file dirname [file dirname [file normalize [info script]]]]
  set sdc [need $root/constraints/mce_top/$mode.sdc]
  set signoff_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set signoff_roles {slow slow typ typical fast fast}
  foreach {variable value} [list SIGNOFF_CORNER [dict get $signoff_corners $corner] \
                              SIGNOFF_ROLE [dict get $signoff_roles $corner] SIGNOFF_MODE $mode] {
    set ::$variable $value
    set ::env($variable) $value
  }
  set here [pwd]
  cd $root
  read_sdc $sdc
  cd $here
}
if {!$estimate} {
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
}

# The analysis the sign-off sessions of both levels run, set here rather than left to the timer's defaults:
# on-chip variation, so that the SDC's early and late derates split launch and capture, with clock reconvergence
# pessimism removed at the last common pin of the two clock paths; recovery and removal checks; and gated clock checks.
sta::set_analysis_type_cmd on_chip_variation
sta::set_crpr_enabled 1
sta::set_crpr_mode same_pin
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {[sta::crpr_enabled] != 1 || [sta::crpr_mode] ne "same_pin"} { error "flat_timing: clock reconvergence pessimism removal is off" }

# The mode SDC's arrival queries leave each net's reduced model in place, which later loads and drivers do not reach,
# so the parasitics are read once more, as the sign-off sessions do, and checked again.
# The effective constraints run no query, and they keep the first read. Read again with -path and no timing in
# between, the slice's SPEF adds to the networks already held, which doubled the slices' wire capacitance in sta 3.1.0.
if {!$estimate && !$effective} {
  read_parasitics
  check_parasitics
}
set periods [lmap clock [all_clocks] {
  expr {[$clock is_generated] ? [get_full_name $clock] : [format "%s %.3f ns" [get_full_name $clock] [get_property $clock period]]}
}]
puts "flat_timing: [llength [all_clocks]] clocks, [join $periods {, }]"

# results, with the clock paths expanded stage by stage as in the sign-off reports
file mkdir $out
set name ${mode}_$corner
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} \
  -digits 4 > $out/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} \
  -digits 4 > $out/${name}_hold.rpt
# FLAT_TRACE: endpoints, separated by spaces, whose worst setup and hold paths are written in full
if {[info exists ::env(FLAT_TRACE)] && [string trim $::env(FLAT_TRACE)] ne ""} {
  set trace $out/${name}_trace.rpt
  close [open $trace w]
  foreach endpoint $::env(FLAT_TRACE) {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} { error "flat_timing: no pin $endpoint to trace" }
    foreach side {max min} {
      report_checks -path_delay $side -to $pin -format full_clock_expanded -fields {slew cap input_pins fanout} \
        -digits 4 >> $trace
    }
  }
}

set failed {}
set summary [open $out/$name.txt w]
foreach {check side} {setup max hold min} {
  set endpoints [sta::endpoint_violation_count $side]
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {![string is double -strict $worst] || ![string is double -strict $total] || abs($worst) > 1e6} {
    lappend failed "$check slack could not be read ($worst)"
    set line [format "%-6s %-5s %-5s unread" $mode $corner $check]
  } else {
    set line [format "%-6s %-5s %-5s wns %8.3f tns %10.3f violators %d" $mode $corner $check $worst $total $endpoints]
    if {$worst < 0} { lappend failed "$check wns $worst ns" }
  }
  puts $summary $line
  puts "flat_timing: $line"
}
close $summary

# Worst setup and hold slack of the paths from each input and to each output of the top, none where no path is
# timed. The query is the one that the parent check of the top's views runs, so that the two tables compare port by
# port. It runs after the summary, so the figures above cannot depend on it.
set table $out/${name}_ports.tsv
set file [open $table.part w]
puts $file "port\tdirection\tsetup_ns\thold_ns"
set listed 0
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$direction ni {input output}} continue
  set slacks {}
  foreach side {max min} {
    set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $object -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1]
    set worst none
    foreach end $ends {
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    lappend slacks [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]
  }
  puts $file "$port\t$direction\t[join $slacks \t]"
  incr listed
}
close $file
file rename -force $table.part $table
puts "flat_timing: $listed ports in $table"

if {[llength $failed]} { error "flat_timing: $mode $corner fails: [join $failed {, }]" }
