source flow/lib/setup.tcl

set corner $::env(CORNER)
set final_db $out_dir/6_final.odb
if {[info exists ::env(FINAL_DB)]} { set final_db $::env(FINAL_DB) }
set spef $::env(SPEF_[string toupper $corner])
set views_dir $out_dir/views
file mkdir $views_dir

# This corner alone is loaded. With several corners in one session the
# fast model takes the slow corner's clock-to-output and hides hold misses
# at the top.
set library [dict get $corner_libs $corner]
set corner_libs [dict create $corner $library]
set view ${design}_[string map [list $std_prefix "" .lib ""] $library]
read_timing_views
read_db $final_db

# extracted wires on every net with a load
read_spef $spef
tee -quiet -variable log {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $log]} {
    error "report_parasitic_annotation gave no count"
}
set missed {}
foreach line [split $log \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [[sta::find_pin $name] net]
    if {$net eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter direction==input]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter direction==output]]
    if {$loads} { lappend missed $name }
}
if {[llength $missed]} {
    error "$spef leaves [llength $missed] driven nets unannotated: [join [lrange $missed 0 9] {, }]"
}

# The top times its own drivers into the block, so the functional SDC is
# read without set_driving_cell, or the driver's delay would be counted
# again in every setup and hold value of the model.
set file [open $flow_sdc]
set lines [split [read $file] \n]
close $file
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            error "$flow_sdc: set_driving_cell continues over several lines"
        }
        incr dropped
        continue
    }
    lappend kept $line
}
set channel [file tempfile model_sdc .sdc]
puts $channel [join $kept \n]
close $channel

# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
tee -variable log [list read_sdc $model_sdc]
file delete $model_sdc
set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
if {[llength $warnings]} {
    error "$flow_sdc: [llength $warnings] warnings\n[join $warnings \n]"
}
set_propagated_clock [all_clocks]

write_timing_model -library_name $view -cell_name $design $views_dir/$view.lib
file copy -force $spef $views_dir/$view.spef
puts "views: $view.lib and $view.spef, $dropped set_driving_cell lines left out of $flow_sdc"
