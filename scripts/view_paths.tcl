# path queries, run at the end of a timing session that has read its design, parasitics and constraints
set view_paths_out $::env(VIEW_PATHS_OUT)
set view_paths_fields {slew cap input_pins fanout}
set view_paths_slices {u_slice0 u_slice1 u_slice2 u_slice3}

proc view_paths_object {name} {
  foreach kind {pins ports cells} {
    set found [get_$kind -quiet $name]
    if {$found ne ""} { return $found }
  }
  error "view_paths: no pin, port or cell $name"
}

# the worst of the path ends returned, one a path group
proc view_paths_worst {side arguments} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$arguments] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$found eq "" || $slack < [get_property $found slack]} { set found $end }
  }
  return $found
}

proc view_paths_trace {table label side arguments} {
  set end [view_paths_worst $side $arguments]
  if {$end eq ""} {
    puts $table "$label\t$side\tnone"
    return
  }
  puts $table [join [list $label $side [format %.4f [get_property $end slack]] [$end check_role] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
  report_checks -path_delay $side {*}$arguments -format full_clock_expanded -fields $::view_paths_fields -digits 4 \
    > $::view_paths_out/$label.$side.rpt
}

set table [open $view_paths_out/paths.tsv.part w]
foreach side {max min} {
  puts $table "worst\t$side\t[format %.4f [sta::worst_slack -$side]]"
}
foreach side {max min} {
  view_paths_trace $table vin $side [list -through [get_pins u_slice*/vin_*]]
  view_paths_trace $table vout $side [list -through [get_pins u_slice*/vout_*]]
}

# named paths, one a line, separated by tabs: label, side (max or min), then pairs of option and object name
set file [open $::env(VIEW_PATHS_LIST)]
set lines [split [string trim [read $file]] \n]
close $file
foreach line $lines {
  set words [split $line \t]
  set side [lindex $words 1]
  if {$side ni {max min} || [llength $words] % 2 != 0} { error "view_paths: $::env(VIEW_PATHS_LIST): unread line '$line'" }
  set arguments {}
  foreach {option name} [lrange $words 2 end] {
    if {$option ni {-from -through -to}} { error "view_paths: $::env(VIEW_PATHS_LIST): option '$option'" }
    lappend arguments $option [view_paths_object $name]
  }
  view_paths_trace $table [lindex $words 0] $side $arguments
}
close $table
file rename -force $view_paths_out/paths.tsv.part $view_paths_out/paths.tsv

# every output pin of the slices
set outputs {}
foreach slice $view_paths_slices {
  set found [get_pins -quiet $slice/* -filter "direction == output"]
  if {$found eq ""} { error "view_paths: no output pin on $slice" }
  lappend outputs {*}$found
}
set output_names [lsort -dictionary [lmap pin $outputs { get_full_name $pin }]]
set file [open $view_paths_out/outputs.txt w]
puts $file [join $output_names \n]
close $file

# registers of the top, not of a slice
set registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![string match u_slice*/* $name]} { dict set registers $name 1 }
}

# the worst hold path through any slice output to each endpoint
set worst {}
foreach end [find_timing_paths -path_delay min -through $outputs -group_path_count 100000000 -endpoint_path_count 1] {
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} continue
  set name [get_full_name [$end pin]]
  if {[dict exists $worst $name] && [get_property [dict get $worst $name] slack] <= $slack} continue
  dict set worst $name $end
}
set table [open $view_paths_out/registers.tsv.part w]
puts $table "endpoint\tkind\tcell\tslack\trole\tstartpoint\tslice_pin"
set kept {}
dict for {name end} $worst {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set kind port
    set cell -
  } else {
    set instance [get_full_name [get_cells -of_objects $pin]]
    set cell [get_property [get_cells $instance] ref_name]
    set kind [expr {[string match u_slice*/* $name] ? "slice" : [dict exists $registers $instance] ? "register" : "other"}]
  }
  # the slice pin is a point of the path in the views only; flat, the path starts inside the slice
  set through -
  foreach point [get_property $end points] {
    set point_name [get_full_name [get_property $point pin]]
    if {$point_name in $output_names} { set through $point_name }
  }
  puts $table [join [list $name $kind $cell [format %.4f [get_property $end slack]] [$end check_role] \
    [get_full_name [get_property $end startpoint]] $through] \t]
  if {$kind eq "register"} { lappend kept $pin }
}
close $table
file rename -force $view_paths_out/registers.tsv.part $view_paths_out/registers.tsv
if {[llength $kept]} {
  report_checks -path_delay min -through $outputs -to $kept -group_path_count 100000000 -endpoint_path_count 1 \
    -format full_clock_expanded -fields $view_paths_fields -digits 4 > $view_paths_out/registers.min.rpt
}
puts "view_paths: [llength $kept] top registers behind a slice output"
puts "view_paths: done"
