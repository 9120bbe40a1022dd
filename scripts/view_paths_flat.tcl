# Flat timing of the top with its four slices, as scripts/flat_timing.tcl runs it (FLAT_* variables), followed by the
# path queries of scripts/view_paths.tcl (VIEW_PATHS_* variables). flat_timing.tcl stops the session on a negative
# worst slack, before the queries.
set view_paths_scripts [file dirname [file normalize [info script]]]
source [file join $view_paths_scripts flat_timing.tcl]
source [file join $view_paths_scripts view_paths.tcl]
