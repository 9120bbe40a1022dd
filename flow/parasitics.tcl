# wire and extracted capacitance by corner
# MCE_RC_SPREAD gives a capacitance scale by corner, such as "slow 1.12 fast 0.88". Sign-off times the kit's nominal
# extraction with that spread, so a flow given it estimates, extracts and repairs against the same figures. Without
# it the platform's values stand unscaled, as in releases 1.0 and 1.1.
proc rc_spread {} {
  set spread [dict create]
  if {![info exists ::env(MCE_RC_SPREAD)] || [string trim $::env(MCE_RC_SPREAD)] eq ""} { return $spread }
  foreach {corner scale} $::env(MCE_RC_SPREAD) {
    if {![string is double -strict $scale] || $scale <= 0} { error "MCE_RC_SPREAD: bad scale $scale for $corner" }
    dict set spread $corner $scale
  }
  if {[llength $::env(MCE_RC_SPREAD)] % 2} { error "MCE_RC_SPREAD: corner without a scale in $::env(MCE_RC_SPREAD)" }
  return $spread
}

proc loaded_corners {} {
  set names {}
  foreach name [sta::scenes] { lappend names $name }
  return $names
}

# the platform's layer and wire values, then the spread's scaled capacitance at each loaded corner
proc set_flow_rc {} {
  set file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  uplevel #0 [list source $file]
  set spread [rc_spread]
  if {![dict size $spread]} return

  set layers {}
  set wires {}
  foreach line [split [exec cat $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer resistance capacitance]} {
      lappend layers $layer $resistance $capacitance
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind resistance capacitance]} {
      lappend wires $kind $resistance $capacitance
    } elseif {![regexp {^set_layer_rc -via \S+ -resistance \S+$} $line]} {
      error "set_flow_rc: unread line in $file: $line"
    }
  }
  if {[llength $layers] == 0 || [llength $wires] != 6} { error "set_flow_rc: $file gives no layer or wire values" }

  foreach corner [loaded_corners] {
    if {![dict exists $spread $corner]} continue
    set scale [dict get $spread $corner]
    foreach {layer resistance capacitance} $layers {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
    }
    foreach {kind resistance capacitance} $wires {
      set_wire_rc -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $corner
    }
    puts "set_flow_rc: capacitance x$scale at $corner"
  }
}

# an extracted SPEF, read at each loaded corner with the spread's scale in its capacitance unit
proc read_flow_spef {path} {
  set spread [rc_spread]
  if {![dict size $spread]} {
    read_spef $path
    return
  }
  set text ""
  foreach corner [loaded_corners] {
    if {![dict exists $spread $corner] || [dict get $spread $corner] == 1} {
      read_spef -corner $corner $path
      continue
    }
    if {$text eq ""} {
      set in [open $path]
      set text [read $in]
      close $in
    }
    set scale [dict get $spread $corner]
    set scaled $text
    if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled] != 1} {
      error "read_flow_spef: $path has no line *C_UNIT 1 PF to scale"
    }
    set copy [file rootname $path]_$corner.spef
    set out [open $copy w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner $copy
    puts "read_flow_spef: $path at $corner with capacitance x$scale"
  }
}
