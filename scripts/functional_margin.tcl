set view $::env(MARGIN_VIEW)
set mode $::env(MARGIN_MODE)

if {$view eq "flat"} {
  # both levels linked flat, loaded and constrained as the project's flat timing check does it
  source [file join [file dirname [info script]] flat_timing.tcl]
  source [file join [file dirname [info script]] risk_common.tcl]
} elseif {$view eq "top"} {
  source [file join [file dirname [info script]] risk_common.tcl]

  # the top alone with the slice's abstract view, loaded and constrained as the sign-off command does it
  foreach library [split $::env(MARGIN_LIBRARIES) :] { read_liberty [need $library] }
  read_db [need $::env(MARGIN_TOP_ODB)]
  set spef [need $::env(MARGIN_TOP_SPEF)]
  read_spef $spef
  set bare_drivers [check_annotation]
  puts "functional_margin: every loaded driver annotated, $bare_drivers drivers without loads"
  set ::clock_tree_built 1
  read_sdc [need constraints/mce_top/$mode.sdc]
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # The SDC's arrival queries leave each net's reduced model in place, so the parasitics are read once more.
  read_spef $spef
} else {
  error "functional_margin: unknown view $view"
}

# the flat check's script sets out and name of its own
set out $::env(MARGIN_OUT)
set name ${view}_$mode

# scan ports and the slice scan pins behind them
set scan {}
foreach object [concat [get_ports {scan_in[*] scan_out[*]}] [get_pins {u_slice*/scan_in[*] u_slice*/scan_out[*]}]] {
  dict set scan [get_full_name $object] 1
}
if {[dict size $scan] != 36 + 32} { error "functional_margin: [dict size $scan] scan ports and slice scan pins, expected 68" }

# In the flat design the slice scan pins are hierarchical and appear on no path, so the filter there rests on the
# scan ports. The top's view shows that each slice scan pin meets scan ports and nothing else.
if {$view eq "top"} {
  foreach pin [get_pins {u_slice*/scan_in[*]}] {
    set starts [get_fanin -to $pin -startpoints_only -flat]
    if {![llength $starts]} { error "functional_margin: [get_full_name $pin] is fed from nothing" }
    foreach start $starts {
      if {![string match {scan_in\[*\]} [get_full_name $start]]} {
        error "functional_margin: [get_full_name $pin] is fed from [get_full_name $start]"
      }
    }
  }
  foreach pin [get_pins {u_slice*/scan_out[*]}] {
    set ports 0
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[get_ports -quiet [get_full_name $end]] eq "" &&
          [get_property [get_cells -of_objects $end] ref_name] eq "sg13g2_antennanp"} continue
      if {![string match {scan_out\[*\]} [get_full_name $end]]} {
        error "functional_margin: [get_full_name $pin] reaches [get_full_name $end]"
      }
      incr ports
    }
    if {$ports != 1} { error "functional_margin: [get_full_name $pin] reaches $ports scan ports" }
  }
  puts "functional_margin: every slice scan pin meets scan ports only"
}

proc touched {end} {
  lmap point [get_property $end points] {
    set pin [get_full_name [get_property $point pin]]
    if {![dict exists $::scan $pin]} continue
    set pin
  }
}

proc record {paths label ends} {
  foreach end $ends {
    set touched [touched $end]
    puts $paths [join [list $label [format %.6f [get_property $end slack]] [expr {[llength $touched] ? "scan" : "functional"}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [join $touched { }]] \t]
  }
}

proc first_functional {ends} {
  foreach end $ends {
    if {![llength [touched $end]]} { return $end }
  }
  return ""
}

proc ends_of {end} {
  if {$end eq ""} { return "" }
  list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# The worst path ends of every group, with the pins they pass, give the first functional one. Every path end
# with no more slack than that one is then listed in full, which proves that no functional path is worse.
set paths [open $out/$name.tsv w]
puts $paths "worst\t[format %.6f [sta::worst_slack -max]]"
set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count $::env(MARGIN_GROUP_COUNT) \
  -endpoint_path_count 10 -unique_paths_to_endpoint]
record $paths first $ends
set first [first_functional $ends]
if {$first eq ""} { error "functional_margin: no functional path among the first $::env(MARGIN_GROUP_COUNT) of each group" }
set bound [get_property $first slack]

set limit $::env(MARGIN_LIMIT)
set ends [find_timing_paths -path_delay max -sort_by_slack -slack_max [expr {$bound + 1e-12}] -group_path_count $limit \
  -endpoint_path_count $limit -unique_paths_to_endpoint]
puts $paths "bound\t[format %.6f $bound]\t$limit\t[llength $ends]"
record $paths all $ends
close $paths
set worst_all [ends_of [lindex $ends 0]]
set worst_functional [ends_of [first_functional $ends]]

# full reports of the two worst paths
foreach {label pair} [list all $worst_all functional $worst_functional] {
  if {$pair eq ""} { error "functional_margin: $name has no $label path" }
  lassign $pair start finish
  set from [expr {[get_ports -quiet $start] ne "" ? [get_ports $start] : [get_pins $start]}]
  set to [expr {[get_ports -quiet $finish] ne "" ? [get_ports $finish] : [get_pins $finish]}]
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {slew cap input_pins fanout} \
    -digits 4 > $out/${name}_$label.rpt
}
puts "functional_margin: done"
