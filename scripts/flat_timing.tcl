set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]

proc need {path} {
  if {![file isfile $path]} { error "flat_timing: missing $path" }
  return $path
}

# libraries of one corner
set stdcell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    read_liberty [need $stdcell_lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    read_liberty [need $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    read_liberty [need $stdcell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
    read_liberty [need $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default { error "flat_timing: unknown corner $corner" }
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
if {$estimate} {
  puts "flat_timing: no parasitics read and ideal clocks (estimate run, not valid for sign-off)"
} else {
  read_spef [need $::env(FLAT_TOP_SPEF)]
  foreach slice $slice_names {
    read_spef -path $slice [need $::env(FLAT_SLICE_SPEF)]
  }

  # every loaded net annotated; unused ports and macro outputs drive nothing and have no parasitics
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

# The tree is built, so the SDC's port budgets count from the mean arrival at every register, slices included.
# An estimate run keeps the clocks ideal, because it serves databases from before the tree.
set ::clock_tree_built [expr {!$estimate}]
read_sdc [need constraints/mce_top/$mode.sdc]
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# results
file mkdir $out
set name ${mode}_$corner
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 \
  > $out/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 \
  > $out/${name}_hold.rpt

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

if {[llength $failed]} { error "flat_timing: $mode $corner fails: [join $failed {, }]" }
