source flow/mce_top/common.tcl

# one corner a session, because with several loaded the fast view takes the slow corner's clock-to-output
set corner $::env(TOP_VIEW_CORNER)
if {![dict exists $corner_libs $corner]} { error "unknown corner $corner, expected one of [dict keys $corner_libs]" }
set spef $::env(TOP_VIEW_SPEF)
if {![file exists $spef]} { error "missing parasitics $spef" }
read_views $corner
read_db $build/final.odb
set view_dir [expr {[info exists ::env(TOP_VIEW_DIR)] ? $::env(TOP_VIEW_DIR) : "$build/views"}]
file mkdir $view_dir
set pair [expr {[info exists ::env(TOP_VIEW_PAIR)] ? $::env(TOP_VIEW_PAIR) : ""}]
if {$pair ni {"" 0 1}} { error "TOP_VIEW_PAIR is '$pair', expected 1 for a min and max pair or unset" }
set pair [expr {$pair eq "1"}]
set kit_lib $platform/lib/sg13g2_stdcell_[dict get $corner_libs $corner].lib

# input transitions
# The model's arcs are scalar and follow no transition at a port. Without one, the clk port's 0.25 ns under sign-off's
# driver at slow was lost, and the clock latency behind it with it, which made the parent kinder than sign-off by up to
# 0.18 ns on the inputs' hold and the outputs' setup. Each input therefore takes the transition that sign-off's driving
# cell gives it, measured in a session of its own (TOP_VIEW_STEP=slews), because a driving cell, once set, would be
# counted into every arc.
set inputs {}
foreach port [all_inputs] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} continue
  lappend inputs $port
}
set slews_file $view_dir/mce_top_$corner.slews
set budget_file $view_dir/mce_top_${corner}_transitions.tsv
set budget_header [join {port rise_largest_ns fall_largest_ns rise_smallest_ns fall_smallest_ns} \t]
if {$pair} { source flow/mce_top/view_pair.tcl }

# transition budget of each input
# The largest edge is sign-off's driver. The smallest is the kit's strongest buffer, itself driven at the fastest
# input transition of its tables. At the lightest ports its fall is up to 1.3 ps slower than sign-off's buf_4 driven
# at zero transition, so the smallest edge is the faster of the two.
if {$pair && [info exists ::env(TOP_VIEW_STEP)] && $::env(TOP_VIEW_STEP) eq "slews"} {
  read_spef $spef
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
  set largest [dict create]
  foreach port $inputs {
    dict set largest [get_full_name $port] [list [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  }
  set fastest [pair_smallest_transition $kit_lib sg13g2_buf_16 X]
  set_driving_cell -lib_cell sg13g2_buf_16 -pin X -input_transition_rise $fastest -input_transition_fall $fastest $inputs
  set kept_edges 0
  set kept_excess 0.0
  set out [open $budget_file.part w]
  puts $out $budget_header
  foreach port $inputs {
    set name [get_full_name $port]
    lassign [dict get $largest $name] rise fall
    set strong_rise [get_property $port slew_max_rise]
    set strong_fall [get_property $port slew_max_fall]
    foreach value [list $rise $fall $strong_rise $strong_fall] {
      if {![string is double -strict $value]} { error "no transition measured at $name" }
    }
    set fast_rise [expr {$strong_rise < $rise ? $strong_rise : $rise}]
    set fast_fall [expr {$strong_fall < $fall ? $strong_fall : $fall}]
    if {$fast_rise != $strong_rise || $fast_fall != $strong_fall} {
      incr kept_edges
      set kept_excess [expr {max($kept_excess, $strong_rise - $rise, $strong_fall - $fall)}]
    }
    puts $out [join [list $name $rise $fall $fast_rise $fast_fall] \t]
  }
  close $out
  file rename -force $budget_file.part $budget_file
  puts [format "transition budgets of %d inputs in %s, smallest edges from sg13g2_buf_16 driven at %s ns,\
    sign-off's driver faster at %d ports by up to %.6f ns" [llength $inputs] $budget_file $fastest $kept_edges $kept_excess]
  exit
}
if {[info exists ::env(TOP_VIEW_STEP)] && $::env(TOP_VIEW_STEP) eq "slews"} {
  read_spef $spef
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
  set out [open $slews_file.part w]
  foreach port $inputs {
    puts $out [list [get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
  }
  close $out
  file rename -force $slews_file.part $slews_file
  puts "input transitions of [llength $inputs] inputs in $slews_file"
  exit
}
if {![file exists [expr {$pair ? $budget_file : $slews_file}]]} {
  error "no input transitions in [expr {$pair ? $budget_file : $slews_file}]"
}

# extracted timing, with the parasitics that sign-off timed at this corner
set top_abstract_view 1
set clock_tree_built 1
read_sdc constraints/mce_top/func.sdc
set_propagated_clock [all_clocks]
# write_timing_model relates an arc only to a clock on an input port. With axi_clk and axi_clk_out in place the
# AXI4-Lite ports would get no arcs and axi_clk_out an arc to itself, so both are removed and core_clk is timed
# through the AXI clock gate to the register file and to axi_clk_out.
delete_generated_clock [get_clocks {axi_clk axi_clk_out}]
read_spef $spef
# The model times each setup arc at the data pin's largest edge and the clock's smallest, each hold arc the other way
# round, and the clock-to-output and clock tree paths at the clock's edge of their own side.
if {$pair} {
  set lines [split [string trim [exec cat $budget_file]] \n]
  if {[lindex $lines 0] ne $budget_header} { error "$budget_file does not start with the header $budget_header" }
  set budgets [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    lassign $fields name rise fall fast_rise fast_fall
    if {[llength $fields] != 5} { error "unread line in $budget_file: $line" }
    foreach value [lrange $fields 1 end] {
      if {![string is double -strict $value]} { error "unread line in $budget_file: $line" }
    }
    if {$fast_rise > $rise || $fast_fall > $fall} {
      error "$budget_file: the smallest edge of $name ($fast_rise rise, $fast_fall fall) exceeds the largest ($rise, $fall)"
    }
    set port [get_ports $name]
    set_input_transition -rise -max $rise $port
    set_input_transition -fall -max $fall $port
    set_input_transition -rise -min $fast_rise $port
    set_input_transition -fall -min $fast_fall $port
    dict set budgets $name [list $rise $fall]
  }
  if {[dict size $budgets] != [llength $inputs]} { error "$budget_file gives [dict size $budgets] of [llength $inputs] inputs" }
} else {
  set count 0
  foreach line [split [string trim [exec cat $slews_file]] \n] {
    lassign $line name rise fall
    if {![string is double -strict $rise] || ![string is double -strict $fall]} { error "unread line in $slews_file: $line" }
    set_input_transition -rise $rise [get_ports $name]
    set_input_transition -fall $fall [get_ports $name]
    incr count
  }
  if {$count != [llength $inputs]} { error "$slews_file gives $count of [llength $inputs] inputs" }
  file delete $slews_file
}

# abstract views
# Both are written under a temporary name and kept only once the view passes the checks below.
set library [expr {$pair ? "mce_top_${corner}_max" : "mce_top_$corner"}]
set liberty $view_dir/$library.lib
write_timing_model -library_name $library -cell_name mce_top $liberty.part
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/mce_top.lef.part
}

# check arcs with the derates, timed before the latencies below take the derates off
# The top's views are hand-off only, so those of every release carry them.
source flow/view_ocv.tcl
set ocv_arcs [view_check_arcs clk core_clk]

# clock insertion on clk
# write_timing_model picks the earliest and latest clock pin by latency including the slices' own insertion delay,
# but writes only the latency up to that pin. Where a slice's clk pin is chosen, the slice's 0.2 to 2.0 ns are lost,
# which made the slow maximum smaller than the typical one. The latencies are therefore taken whole from
# report_clock_latency, without derates as in the model, and written over the model's values.
unset_timing_derate
set latency_report $view_dir/mce_top_$corner.latency.part
report_clock_latency -clock core_clk -include_internal_latency -digits 5 > $latency_report
set latencies [dict create]
set edges ""
foreach line [split [exec cat $latency_report] \n] {
  if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
    set edges $from,$to
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
    if {$edges eq ""} { error "$latency_report: latency line before its edges: $line" }
    dict set latencies $edges [list $early $late]
    set edges ""
  }
}
file delete $latency_report
foreach edges {rise,rise fall,fall} {
  if {![dict exists $latencies $edges]} { error "report_clock_latency gave no core_clk latency for $edges" }
}

set text [exec cat $liberty.part]
set clk_start [string first {pin("clk")} $text]
if {$clk_start < 0} { error "$liberty has no pin clk" }
set clk_end [string first {pin(} $text [expr {$clk_start + 1}]]
if {$clk_end < 0} { set clk_end [string length $text] }
set clk_body [string range $text $clk_start [expr {$clk_end - 1}]]
set replaced 0
set arcs_written [dict create]
set arc_pattern {(timing_sense\s*:\s*(\w+);\s*timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(")([-0-9.]+)("\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\(")([-0-9.]+)("\);)}
while {[regexp -indices -start $replaced $arc_pattern $clk_body match head sense side rise middle fall tail]} {
  set sense [string range $clk_body {*}$sense]
  set side [string range $clk_body {*}$side]
  set index [expr {$side eq "min" ? 0 : 1}]
  # a negative-unate arc's rise comes from the clock's fall
  set rise_edges [expr {$sense eq "positive_unate" ? "rise,rise" : "fall,rise"}]
  set fall_edges [expr {$sense eq "positive_unate" ? "fall,fall" : "rise,fall"}]
  foreach edges [list $rise_edges $fall_edges] {
    if {![dict exists $latencies $edges]} { error "no core_clk latency for $edges, which the $sense arc needs" }
  }
  set written [string range $clk_body {*}$head][format %.5f [lindex [dict get $latencies $rise_edges] $index]]
  append written [string range $clk_body {*}$middle][format %.5f [lindex [dict get $latencies $fall_edges] $index]]
  append written [string range $clk_body {*}$tail]
  puts [format "clk %s %s: %s -> %s rise, %s -> %s fall" ${side}_clock_tree_path $sense \
    [string range $clk_body {*}$rise] [format %.5f [lindex [dict get $latencies $rise_edges] $index]] \
    [string range $clk_body {*}$fall] [format %.5f [lindex [dict get $latencies $fall_edges] $index]]]
  set clk_body [string replace $clk_body [lindex $match 0] [lindex $match 1] $written]
  set replaced [expr {[lindex $match 0] + [string length $written]}]
  dict incr arcs_written $side
}
foreach side {min max} {
  if {![dict exists $arcs_written $side]} {
    error "$liberty has no ${side}_clock_tree_path arc on clk that this script can read"
  }
}
set text [string replace $text $clk_start [expr {$clk_end - 1}] $clk_body]

# supply pins
# write_timing_model gives VDD and VSS as signal inputs, which a parent's netlist would leave undriven. They become
# pg_pin groups on the corner's voltages.
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text match voltage]} { error "$liberty has no nom_voltage" }
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pattern "pin\\(\"$name\"\\)\\s*\\{\\s*direction\\s*:\\s*input;\\s*capacitance\\s*:\\s*\[0-9.\]+;\\s*\\}"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  if {[regsub $pattern $text "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }" text] != 1} {
    error "$liberty has no plain input pin $name to turn into a supply pin"
  }
  lappend supplies "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : "0.0"}]);"
}
if {[llength $supplies] != 2} { error "expected one power and one ground port, found [llength $supplies] supply ports" }
set text [regsub {(nom_voltage\s*:\s*[0-9.]+\s*;\n)} $text "\\1[join $supplies \n]\n"]
set text [view_apply_derates $text $ocv_arcs]

# early view
# write_timing_model writes the late clock-to-output only, so the early tables are computed here and the late ones
# computed alike must give back the model's.
if {$pair} {
  set early_library mce_top_${corner}_min
  set early_liberty $view_dir/$early_library.lib
  set early_text [pair_replace_tables $text [pair_output_tables core_clk $kit_lib] min]
  set text [pair_max_transitions $text $budgets]
  set early_text [pair_max_transitions $early_text $budgets]
  if {[regsub "^library \\($library\\)" $early_text "library ($early_library)" early_text] != 1} {
    error "$liberty does not start with library $library"
  }
  set out [open $early_liberty.part w]
  puts -nonewline $out $early_text
  close $out
}
set out [open $liberty.part w]
puts -nonewline $out $text
close $out

# cell, ports and stream arcs in the written view
if {![regexp {cell\s*\(\s*"?mce_top"?\s*\)} $text]} { error "$liberty has no cell mce_top" }
set starts {}
foreach {match name} [regexp -all -inline -indices {pin\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
  lappend starts [string range $text {*}$name] [lindex $match 0]
}
lappend starts {} [string length $text]
set arcs [dict create]
set related [dict create]
foreach {pin start} [lrange $starts 0 end-2] {next end} [lrange $starts 2 end] {
  set body [string range $text $start [expr {$end - 1}]]
  dict set arcs $pin [lmap {match type} [regexp -all -inline {timing_type\s*:\s*"?(\w+)"?} $body] { set type }]
  # An input-to-output arc (the AXI reset gates of release 1.4) is related to its input, so it is left out here.
  set groups [regexp -all -inline \
    {related_pin\s*:\s*"?([^";\s]+)"?\s*;(?:\s*timing_sense\s*:\s*\w+\s*;)?\s*timing_type\s*:\s*"?(\w+)"?} $body]
  if {[llength $groups] != 3 * [regexp -all {related_pin\s*:} $body]} { error "$liberty: unread timing group on $pin" }
  dict set related $pin [lsort -unique [lmap {match clock type} $groups {
    if {$type eq "combinational"} continue
    set clock
  }]]
}

set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $arcs [$bterm getName]]} { error "$liberty has no pin [$bterm getName]" }
  incr ports
}
set checked 0
foreach pattern {in_* out_* s_axi_*valid s_axi_*ready axi_clk_out} {
  set matched [get_ports $pattern]
  if {![llength $matched]} { error "no port matches $pattern" }
  foreach port $matched {
    set name [get_full_name $port]
    set needed [expr {[get_property $port direction] eq "input" ? {setup_rising hold_rising} : {rising_edge}}]
    foreach type $needed {
      if {$type ni [dict get $arcs $name]} { error "$liberty has no $type arc on $name" }
    }
    if {[dict get $related $name] ne "clk"} { error "$liberty times $name against [dict get $related $name], not clk" }
    incr checked
  }
}
puts "$liberty: cell mce_top, $ports signal ports, arcs to clk checked on $checked stream, handshake and clock ports,\
  clock tree paths from $spef"

if {$pair} {
  pair_compare $liberty.part $early_liberty.part
  file rename -force $early_liberty.part $early_liberty
}
file rename -force $liberty.part $liberty
if {$corner eq "slow"} {
  file rename -force $view_dir/mce_top.lef.part $view_dir/mce_top.lef
}
