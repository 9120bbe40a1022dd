# transitions at every input pin of the slices in the top's sign-off timing of one mode and corner
set out_file $::env(TRANSITIONS_OUT)
file delete $out_file

proc need {path} {
  if {![file isfile $path]} { error "slice_transitions: missing $path" }
  return $path
}

# the sign-off session's libraries, database and parasitics
set script [need $::env(TRANSITIONS_SESSION)]
set text [exec cat $script]
foreach {key pattern} {libs {^set ::so::libs \[list (.*)\]$} odb {^set ::so::odb "([^"]+)"$} spef {^set ::so::spef "([^"]+)"$}} {
  if {![regexp -line $pattern $text match value]} { error "slice_transitions: $script sets no ::so::$key" }
  set session($key) $value
}
foreach library [regexp -all -inline {"[^"]+"} $session(libs)] {
  read_liberty [need [string trim $library \"]]
}
read_db [need $session(odb)]
set spef [need $session(spef)]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1

# sign-off's effective constraints, read in the units they were written in
set sdc [need $::env(TRANSITIONS_SDC)]
set units {}
foreach unit {time capacitance resistance} {
  lappend units -$unit [sta::unit_scale_abbreviation $unit][sta::unit_suffix $unit]
}
set_cmd_units {*}$::env(TRANSITIONS_UNITS)
sta::redirect_string_begin
set status [catch { read_sdc $sdc } message]
set report [sta::redirect_string_end]
set_cmd_units {*}$units
puts -nonewline $report
if {$status} { error "slice_transitions: $sdc: $message" }
if {[regexp -all -line {^Warning} $report]} { error "slice_transitions: warnings reading $sdc" }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }

# every signal input of every slice
set block [ord::get_db_block]
set slices [lsort [lmap cell [get_cells -filter "ref_name == mce_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 4} { error "slice_transitions: expected four mce_slice instances, found [llength $slices]" }
set out [open $out_file.part w]
set count 0
foreach slice $slices {
  foreach iterm [[$block findInst $slice] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    set name $slice/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    set values {}
    foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} { error "slice_transitions: $name has no $property" }
      lappend values [format %.6f $value]
    }
    puts $out [join [list pin $slice [[$iterm getMTerm] getName] {*}$values] \t]
    incr count
  }
}
puts $out "end\t$count"
close $out
file rename -force $out_file.part $out_file
puts "slice_transitions: $count slice input pins"
