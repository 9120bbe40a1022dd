set role $::env(HANDOFF_ROLE)
set out_file $::env(HANDOFF_OUT)
file delete $out_file

# the sign-off's own session: its libraries, exported database and parasitics, the top's SDC
if {$role eq "reference"} {
  foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
  read_db $::env(HANDOFF_ODB)
  read_spef $::env(HANDOFF_SPEF)
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

# the parent: mce_top as a block of its LEF and Liberty, no parasitics
# The max view is read first, so that the graph is built from it. OpenSTA takes the min view's arcs where they match
# and keeps the max view's arcs where they do not.
} elseif {$role eq "parent"} {
  foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
  foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
  foreach lib $::env(HANDOFF_MAX_LIBS) { read_liberty -max $lib }
  foreach lib $::env(HANDOFF_MIN_LIBS) { read_liberty -min $lib }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_DESIGN)
  read_sdc $::env(HANDOFF_SDC)
} else {
  error "unknown role $role, expected reference or parent"
}

set out [open $out_file.part w]
puts $out "worst\tmax\t[sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $out "worst\tmin\t[sta::time_sta_ui [sta::worst_slack_cmd min]]"

# clock arrival at the register that the port budgets count from, late and early
if {$role eq "reference"} {
  set chosen [array names ::clock_arrival::chosen core_clk,*]
  if {[llength $chosen] != 1} { error "expected one reference register for core_clk, found [llength $chosen]" }
  set vertex [lindex [$::clock_arrival::chosen([lindex $chosen 0]) vertices] 0]
  foreach side {max min} {
    set found 0
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$clock ne "core_clk" || $edge ne "rise"} continue
      puts $out "reference\t$side\t[sta::time_sta_ui $seconds]\t[string range [lindex $chosen 0] 9 end]"
      incr found
    }
    if {$found != 1} { error "no single $side core_clk arrival at the reference register" }
  }
}

# worst slack of the paths from each input and to each output; none where no path is timed
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$direction ni {input output} || ($bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND})} continue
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
  puts $out "port\t$port\t$direction\t[join $slacks \t]"
}
puts $out "end"
close $out
file rename -force $out_file.part $out_file
