source flow/lib/setup.tcl

set pvt $::env(PVT)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir

proc stop_on_warnings {log what} {
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        error "$what: [llength $warnings] warnings\n[join $warnings \n]"
    }
}

proc write_port_slacks {path} {
    set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set file [open $path w]
    foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
        set object [get_ports $port]
        set direction [get_property $object direction]
        if {$port in $clocks || $direction ni {input output}} continue
        puts $file "$port $direction [get_property $object slack_max] [get_property $object slack_min]"
    }
    close $file
}

set corner_libs [dict create $pvt $std_prefix$pvt.lib]
read_timing_views
read_db $::env(FINAL_DB)
read_spef $::env(SPEF_DIR)/$pvt.spef

set ::clock_tree_built 1
tee -variable log [list read_sdc $flow_sdc]
stop_on_warnings $log $flow_sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $check_dir/block_$pvt.sdc
write_port_slacks $check_dir/block_$pvt.txt
foreach clock {clk ring_clk} {
    puts [format "model_check: %s mean arrival %.4f ns at %s" $clock [mean_clock_arrival $clock] $pvt]
}

