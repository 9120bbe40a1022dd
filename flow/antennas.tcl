# antenna margin
# SLICE_ANTENNA_MARGIN, in percent, makes every gate within that share of its cumulative-area limit count as a fault.
# The kit's strict deck reads some ratios up to 0.4% above OpenROAD's checker (200.2 against 199.48 on one gate of the
# 120 MHz grade's first slice), so the top's 10% is kept. Unset, only gates over the limit count.
proc antenna_margin {} {
  if {![info exists ::env(SLICE_ANTENNA_MARGIN)] || $::env(SLICE_ANTENNA_MARGIN) eq ""} { return 0 }
  set margin $::env(SLICE_ANTENNA_MARGIN)
  if {![string is double -strict $margin] || $margin < 0 || $margin >= 100} {
    error "SLICE_ANTENNA_MARGIN: bad margin $margin"
  }
  return $margin
}

# gates whose cumulative ratio lies within the margin of its limit, as {instance pin ratio limit}, from a verbose report
proc gates_near_antenna_limit {report margin} {
  check_antennas -verbose -report_file $report
  set share [expr {1.0 - $margin / 100.0}]
  set found [dict create]
  set pin ""
  set ratio ""
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
      set pin [list [string map {\\ {}} $inst_name] $pin_name]
      set ratio ""
    } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} {
      if {$pin eq "" || $ratio eq ""} { error "antenna report $report: a limit before any pin and ratio" }
      if {$limit > 0 && $ratio > $share * $limit} {
        if {![dict exists $found $pin] || $ratio > [lindex [dict get $found $pin] 0]} {
          dict set found $pin [list $ratio $limit]
        }
      }
    }
  }
  if {![llength [lsearch -all -inline -regexp $lines {Pin:}]]} { error "antenna report $report lists no pin" }
  set gates {}
  dict for {pin figures} $found { lappend gates [concat $pin $figures] }
  return $gates
}
