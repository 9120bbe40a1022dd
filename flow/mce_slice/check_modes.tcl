source flow/mce_slice/libraries.tcl

read_db $build/place.odb
set_flow_rc
estimate_parasitics -placement

# A warning while the SDC is read is a name that matched nothing. Any line from check_setup is an unconstrained
# endpoint, a port without delay, an unclocked register, a loop or a clock problem.
set mode $::env(SLICE_MODE)
utl::redirectStringBegin
read_sdc constraints/mce_slice/$mode.sdc
set read_messages [utl::redirectStringEnd]
utl::redirectStringBegin
check_setup -verbose
set setup_messages [utl::redirectStringEnd]

set problems 0
foreach line [split $read_messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    puts "$mode sdc: $line"
    incr problems
  }
}
foreach line [split $setup_messages \n] {
  if {[string trim $line] ne ""} {
    puts "$mode check_setup: $line"
    incr problems
  }
}
if {$problems} {
  puts "$mode: $problems problems"
  exit 1
}
puts "$mode: constraints read cleanly, check_setup clean"
report_worst_slack -max
report_tns -max
