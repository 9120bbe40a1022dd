proc need {path} {
  if {![file isfile $path]} { error "risk: missing $path" }
  return $path
}

proc names {objects} {
  lmap object $objects { get_full_name $object }
}

# every loaded driver carries parasitics, while unused ports and open macro outputs have none
proc check_annotation {} {
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $text -> unannotated partial]} {
    error "risk: no annotation report"
  }
  if {$partial > 0} { error "risk: $partial drivers are partially annotated" }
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
      error "risk: unannotated driver $name is neither a pin nor a port"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend bare $name
    }
  }
  if {$listed != $unannotated} { error "risk: annotation report lists $listed of $unannotated drivers" }
  if {[llength $bare]} { error "risk: [llength $bare] loaded drivers have no parasitics, such as [lrange $bare 0 4]" }
  return $unannotated
}

# full reports of the worst path of each group, and the start and end pins of the worst of all
proc report_worst {file side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} { error "risk: no $side path for [file tail $file]" }
  set worst [lindex $ends 0]
  set pins [list [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 4 {*}$args > $file
  return $pins
}
