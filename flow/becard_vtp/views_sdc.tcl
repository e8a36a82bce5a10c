source flow/lib/setup.tcl

set mode $::env(MODE)
set final_db $out_dir/6_final.odb
if {[info exists ::env(FINAL_DB)]} { set final_db $::env(FINAL_DB) }
set sdc constraints/${design}_$mode.sdc
set views_dir $out_dir/views
file mkdir $views_dir

read_timing_views
read_db $final_db
dict for {corner library} $corner_libs {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# The SDC is written out as read on the finished block, so that its port
# delays name the register that sign-off measures them from.
set ::clock_tree_built 1
tee -variable log [list read_sdc $sdc]
set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings\n[join $warnings \n]"
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
puts "views: ${design}_$mode.sdc from $sdc"
