# Power breakdown session (openroad -exit), run by scripts/power_breakdown.py.
#
# It repeats sign-off's power session (build/signoff/LEVEL/power/power.tcl) on the same inputs: the standard cells'
# and the macros' Liberty at the typical corner (the macro Liberty that sign-off wrote, whose clocked arcs are
# combinational), the final database, the typical SPEF, only the ports' drivers and loads of the mode (ports.sdc)
# and the workload's activity of every pin (activity.tcl, from the bench's workload run). Then it writes:
#   instances.tsv   each leaf instance: name, cell, internal, switching, leakage, total (W), macro flag, register flag
#   macro_pins.tsv  each pin of each macro: instance, pin, direction, density (1/s), duty, origin
#   clock_cells.txt (PB_PHASE=clocks) instances with an output on a clock network of the mode (sign-off's 'clock'
#                   group), with the mode's full SDC as sign-off wrote it (mode.sdc)
# and prints report_power between PB_REPORT_BEGIN and PB_REPORT_END.
#
# Inputs come as environment variables: PB_LIBS (a Tcl list), PB_ODB, PB_SPEF, PB_PORTS_SDC, PB_ACTIVITY,
# PB_MODE_SDC and PB_OUT (the output folder). With PB_PHASE=clocks the session only writes clock_cells.txt: the driver
# runs it on the Liberty files of sign-off's grouping session (power/clocks.tcl), whose macro arcs are still clocked,
# so that no clock runs through a macro's outputs.

fconfigure stdout -buffersize 1000000
if {[catch {

foreach name {PB_LIBS PB_ODB PB_SPEF PB_PORTS_SDC PB_ACTIVITY PB_MODE_SDC PB_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set phase [expr {[info exists ::env(PB_PHASE)] ? $::env(PB_PHASE) : "power"}]
foreach lib $::env(PB_LIBS) { read_liberty $lib }
read_db $::env(PB_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PB_SPEF)] 1]
read_spef $::env(PB_SPEF)
sta::set_path_divider /
if {$phase eq "power"} {

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PB_PORTS_SDC)
# the activity file fills ::so::activity, as in sign-off's session
namespace eval ::so {}
source $::env(PB_ACTIVITY)

puts "PB_REPORT_BEGIN"
report_power -digits 6
puts "PB_REPORT_END"

# macros by the layout's view of them (LEF class BLOCK), as sign-off's survey takes them
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] [[$inst getMaster] getName] }
}
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [string map {\\ {}} [get_full_name $inst]] 1 }

set table [open $::env(PB_OUT)/instances.tsv w]
set pins [open $::env(PB_OUT)/macro_pins.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tmacro\tregister"
puts $pins "instance\tpin\tdirection\tdensity_per_s\tduty\torigin"
set count 0
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    set macro [dict exists $macros $name]
    puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]] $macro [dict exists $registers $name]] \t]
    incr count
    if {$macro} {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd]} continue
            set activity [get_property $pin activity]
            puts $pins [join [list $name [get_property $pin lib_pin_name] [get_property $pin direction] {*}$activity] \t]
        }
    }
}
close $table
close $pins
puts "PB_INSTANCES $count"
puts "PB_MACROS [dict size $macros]"
} else {

# Sign-off's grouping (power/clocks.tcl): a cell with an output on a clock network of the mode is 'clock'; a register
# that is not is 'sequential'. The clocks come from the mode's SDC, in a session of their own, because a clock in the
# power session would replace the workload's activity on the gated and stopped clock nets.
source $::env(PB_MODE_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set out [open $::env(PB_OUT)/clock_cells.txt w]
set clocked [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} { dict set clocked [string map {\\ {}} [get_full_name [$pin instance]]] 1 }
}
foreach name [dict keys $clocked] { puts $out $name }
close $out
puts "PB_CLOCK_CELLS [dict size $clocked]"
foreach clock [all_clocks] { puts "PB_CLOCK [get_property $clock name] [get_property $clock period]" }
}

} message]} { puts "PB_ERROR $message"; exit 1 }
puts "PB_FINISHED"
