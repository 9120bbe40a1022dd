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

# output arcs at the clk pin's smallest edge in the fast view
# The model takes output arcs at the clock's max transition, which is its largest edge, as the slow and typical views
# want. The fast view, which times hold, takes them from a model written with clk at its smallest edge alone.
set outputs {}
if {$corner eq "fast"} {
  set_budget clk smallest
  write_timing_model -library_name mce_slice_$corner -cell_name mce_slice $liberty.outputs
  set in [open $liberty.outputs]
  set outputs [read $in]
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

if {$outputs ne ""} {
  set replaced 0
  set output_groups [pin_groups $outputs]
  foreach port [lsort -decreasing [lmap port [all_outputs] { get_full_name $port }]] {
    set groups [pin_groups $text]
    if {![dict exists $groups $port] || ![dict exists $output_groups $port]} { error "no pin $port in both models" }
    set body [string range $outputs {*}[dict get $output_groups $port]]
    set types [lsort -unique [lmap {match type} [regexp -all -inline {timing_type\s*:\s*(\w+)} $body] { set type }]]
    if {$types ne "rising_edge"} { error "$port has the arcs $types in the output model, expected rising_edge" }
    set text [string replace $text {*}[dict get $groups $port] $body]
    incr replaced
  }
  puts "output arcs of $replaced outputs at the smallest clk edge"
}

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
