source flow/mce_slice/libraries.tcl
source flow/view_ocv.tcl
if {[llength $corners] != 1} { error "a timing view is written with exactly one corner loaded, not $corners" }
set corner [lindex $corners 0]
set view_dir $::env(SLICE_CONTEXT_DIR)
set budget_file $::env(SLICE_TRANSITION_BUDGET)

read_db $build/final.odb
set slice_abstract_view 1
set ::clock_tree_built 1
read_sdc constraints/mce_slice/flow.sdc
set_flow_rc
read_flow_spef $build/final.spef

# transition budget of this corner
set budget [dict create]
foreach line [split [string trim [exec cat $budget_file]] \n] {
  if {[string match #* $line] || $line eq "pin,corner,smallest_ns,largest_ns"} continue
  set words [split $line ,]
  lassign $words pin row_corner smallest largest
  if {[llength $words] != 4 || ![string is double -strict $smallest] || ![string is double -strict $largest] \
        || $smallest > $largest} {
    error "unread line in $budget_file: $line"
  }
  if {$row_corner eq $corner} { dict set budget $pin [list $smallest $largest] }
}
set inputs {}
foreach port [all_inputs] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} continue
  lappend inputs [get_full_name $port]
}
foreach name $inputs {
  if {![dict exists $budget $name]} { error "$budget_file gives $name no budget at $corner" }
}
if {[dict size $budget] != [llength $inputs]} {
  error "$budget_file budgets [dict size $budget] pins at $corner, the slice has [llength $inputs] inputs"
}
proc set_budget {names side} {
  foreach name $names {
    lassign [dict get $::budget $name] smallest largest
    if {$side eq "smallest"} {
      set_input_transition $smallest [get_ports $name]
    } else {
      set_input_transition -min $smallest [get_ports $name]
      set_input_transition -max $largest [get_ports $name]
    }
  }
}

file mkdir $view_dir
set liberty $view_dir/mce_slice_$corner.lib

# output arcs over clk's transition
# One clk edge for every instance leaves an output arc kind on one side: at the largest edge on hold, at the smallest
# on setup (7.8 ps at scan_out in a parent at fast). Each arc is therefore a table over clk's transition and the load,
# from models written with clk at its smallest and at its largest edge, so that every instance takes the delay of its
# own edge. A third model at the middle edge bounds the interpolation.
set clk_range [dict get $budget clk]
set clk_edges [list [lindex $clk_range 0] [lindex $clk_range 1] [expr {([lindex $clk_range 0] + [lindex $clk_range 1]) / 2.0}]]
set output_models {}
foreach edge $clk_edges {
  set_input_transition $edge [get_ports clk]
  write_timing_model -library_name mce_slice_$corner -cell_name mce_slice $liberty.outputs
  set in [open $liberty.outputs]
  lappend output_models [read $in]
  close $in
  file delete $liberty.outputs
}

# check arcs at the budget's edges
# Setup arcs are timed with the data pin at its largest edge and clk at its smallest, hold arcs the other way round.
set_budget $inputs range
write_timing_model -library_name mce_slice_$corner -cell_name mce_slice $liberty.part
set in [open $liberty.part]
set text [read $in]
close $in

# pin groups of a view, as {name {start end}}
proc pin_groups {text} {
  set starts {}
  foreach {match name} [regexp -all -inline -indices {(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
    lappend starts [string range $text {*}$name] [lindex $match 0]
  }
  lappend starts {} [string length $text]
  set groups [dict create]
  foreach {name start} [lrange $starts 0 end-2] {next end} [lrange $starts 2 end] {
    dict set groups $name [list $start [expr {$end - 1}]]
  }
  return $groups
}

set table_pattern {(cell_rise|rise_transition|cell_fall|fall_transition)\(template_1\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);\s*\}}
set groups_by_edge [lmap model $output_models { pin_groups $model }]
set replaced 0
set worst_error 0.0
foreach port [lsort -decreasing [lmap port [all_outputs] { get_full_name $port }]] {
  set bodies {}
  foreach model $output_models groups $groups_by_edge {
    if {![dict exists $groups $port]} { error "no pin $port in an output model" }
    lappend bodies [string range $model {*}[dict get $groups $port]]
  }
  lassign $bodies small large middle
  set types [lsort -unique [lmap {match type} [regexp -all -inline {timing_type\s*:\s*(\w+)} $small] { set type }]]
  if {$types ne "rising_edge"} { error "$port has the arcs $types in the output model, expected rising_edge" }
  set tables [lmap body $bodies { regexp -all -inline $table_pattern $body }]
  if {[llength [lindex $tables 0]] != 16 || [llength [lindex $tables 1]] != 16 || [llength [lindex $tables 2]] != 16} {
    error "$port has no four load tables in each output model"
  }
  set body $small
  foreach {match kind loads values} [lindex $tables 0] {- - large_loads large_values} [lindex $tables 1] \
      {- - middle_loads middle_values} [lindex $tables 2] {
    if {$large_loads ne $loads || $middle_loads ne $loads} { error "$port $kind has other loads at another clk edge" }
    set low [split $values ,]
    set high [split $large_values ,]
    foreach value_low $low value_high $high value_middle [split $middle_values ,] {
      set worst_error [expr {max($worst_error, abs(($value_low + $value_high) / 2.0 - $value_middle))}]
    }
    set table "$kind\(template_2) \{\n          index_1(\"[format %.5f [lindex $clk_range 0]], [format %.5f [lindex $clk_range 1]]\");"
    append table "\n          index_2(\"$loads\");\n          values(\"$values\", \\\n                 \"$large_values\");\n        \}"
    set at [string first $match $body]
    if {$at < 0} { error "$port: no $kind table to replace" }
    set body [string replace $body $at [expr {$at + [string length $match] - 1}] $table]
  }
  set groups [pin_groups $text]
  if {![dict exists $groups $port]} { error "no pin $port in the check model" }
  set text [string replace $text {*}[dict get $groups $port] $body]
  incr replaced
}
set template "  lu_table_template(template_2) \{\n    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n  \}\n"
if {![regexp -indices {\n  lu_table_template\(template_1\)} $text at]} { error "$liberty.part has no template_1" }
set text [string replace $text [lindex $at 0] [lindex $at 0] "\n$template"]
puts [format "output arcs of %d outputs over clk at %s ns, the middle edge within %.6f ns of the interpolation" \
  $replaced [join [lrange $clk_edges 0 1] " and "] $worst_error]
if {$worst_error > 0.001} { error "the output arcs are not linear in clk's transition within 1 ps ($worst_error ns)" }

# derated check arcs, at the budget's edges as the model
set ocv_arcs [view_check_arcs clk core_clk]
set text [view_apply_derates $text $ocv_arcs]

# largest budgeted edge as each input's max_transition
set limited 0
foreach name $inputs {
  set groups [pin_groups $text]
  if {![dict exists $groups $name]} { error "$liberty.part has no pin $name" }
  lassign [dict get $groups $name] start end
  set body [string range $text $start $end]
  set largest [format %.5f [lindex [dict get $budget $name] 1]]
  if {[regsub {(capacitance\s*:\s*[0-9.]+;\n)(\s*)} $body "\\1\\2max_transition : $largest;\n\\2" body] != 1} {
    error "$name has no capacitance in $liberty.part"
  }
  set text [string replace $text $start $end $body]
  incr limited
}
puts "max_transition on $limited inputs"

# supply pins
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

set out [open $liberty.part w]
puts -nonewline $out $text
close $out
file rename -force $liberty.part $liberty
puts "$liberty: check arcs at the transition budget of $budget_file"
