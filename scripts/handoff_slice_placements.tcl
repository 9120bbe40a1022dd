set out_file $::env(HANDOFF_OUT)
file delete $out_file

# the top's sign-off session of one mode and corner
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set out [open $out_file.part w]
puts $out "worst\tmax\t[sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $out "worst\tmin\t[sta::time_sta_ui [sta::worst_slack_cmd min]]"
foreach clock [all_clocks] {
  puts $out "clock\t[get_full_name $clock]\t[get_property $clock period]"
}

proc value {pin property} {
  set found [get_property $pin $property]
  expr {[string is double -strict $found] && abs($found) < 1e6 ? $found : "none"}
}

# every pin of every slice: clock arrival at clk, data arrival and slack by edge
set slices 0
foreach inst [get_cells -filter "ref_name == mce_slice" *] {
  set name [get_full_name $inst]
  incr slices
  puts $out "inst\t$name\t[[[ord::get_db_block] findInst $name] getOrient]"
  set clock_vertex [lindex [[get_pins $name/clk] vertices] 0]
  foreach side {max min} {
    dict for {key seconds} [::clock_arrival::edges $clock_vertex rise $side] {
      lassign $key clock corner edge
      if {$edge eq "rise"} { puts $out "clk\t$name\t[get_full_name [sta::find_clock $clock]]\t$side\t[sta::time_sta_ui $seconds]" }
    }
  }
  foreach pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$port in {clk VDD VSS}} continue
    set values {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
      slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [value $pin $property]
    }
    puts $out "pin\t$name\t$port\t$direction\t[join $values \t]"
  }
}
if {!$slices} { error "no instance of mce_slice in the design" }
puts $out "end"
close $out
file rename -force $out_file.part $out_file
