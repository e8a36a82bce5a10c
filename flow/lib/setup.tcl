set block_name $::env(BLOCK)
source flow/$block_name/config.tcl
set kit_dir $::env(KIT_DIR)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $threads

set platform $::env(FLOW_HOME)/platforms/sky130hd
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lef [glob $kit_dir/sram/$sram_master.lef]
set sram_lib [glob $kit_dir/sram/${sram_master}_*.lib]

# the kit's LEFs as the platform merges them, which sign-off reads too
proc read_physical_views {} {
    global platform sram_lef
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $sram_lef
}

proc read_timing_views {} {
    global corner_libs lib_dir sram_lib
    define_corners {*}[dict keys $corner_libs]

    # the typical SRAM view serves every corner, so its library is read twice
    suppress_message STA 1140
    dict for {corner lib} $corner_libs {
        read_liberty -corner $corner $lib_dir/$lib
        read_liberty -corner $corner $sram_lib
    }
    unsuppress_message STA 1140
}

# After the design is linked. The kit's file also sets the wire RC of the
# placement and clock-tree estimates, per corner. Without -corner,
# set_wire_rc -layers takes the nominal RC of the technology LEF instead of
# the layer RC, which put run 11's placed nets at 0.39 of their extracted
# capacitance.
proc set_kit_rules {} {
    global kit_dir dont_use_cells
    source $kit_dir/dont_use.tcl
    set_dont_use $dont_use_cells
    source $kit_dir/layer_rc.tcl
}

# once the rows and tracks exist
proc set_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Reads the flow's SDC. A constraint that matches nothing only warns in
# OpenSTA, so any STA warning here stops the stage.
proc read_constraints {stage} {
    global flow_sdc free_ports core_clock setup_uncertainty stage_setup_margin
    tee -variable log [list read_sdc $flow_sdc]
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        error "$flow_sdc: [llength $warnings] warnings\n[join $warnings \n]"
    }

    # Scan and test controls stay free in the flow so that shift paths are
    # timed and repaired together with the functional ones. Like every
    # other port they count from the mean clock arrival, or hold repair
    # would pad scan_en by the whole tree latency.
    unset_case_analysis [get_ports $free_ports]
    set_input_delay 0.0 {*}[at_mean_arrival $core_clock] [get_ports $free_ports]

    set margin [dict get $stage_setup_margin $stage]
    set ::setup_uncertainty_in_effect [expr {$setup_uncertainty + $margin}]
    set_clock_uncertainty -setup $::setup_uncertainty_in_effect [all_clocks]
    puts "constraints: $flow_sdc, setup uncertainty [expr {$setup_uncertainty + $margin}] ns at $stage"
}

# Fails the stage on an unconstrained endpoint or any other check_setup item.
proc check_constraints {report} {
    tee -variable log -file $report [list check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
    if {[string trim $log] ne ""} {
        error "check_setup is not clean, see $report"
    }
}

proc save_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
    write_sdc -no_timestamp $out_dir/$name.sdc
}

proc timing_report {name} {
    global report_dir
    set path $report_dir/$name.rpt
    set file [open $path w]
    puts $file "setup_uncertainty_ns $::setup_uncertainty_in_effect"
    close $file
    report_worst_slack -max >> $path
    report_wns -max >> $path
    report_tns -max >> $path
    report_worst_slack -min >> $path
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
    report_design_area >> $path
    puts "timing: [sta::format_time [sta::worst_slack_cmd max] 3] ns worst setup slack, [sta::format_time [sta::total_negative_slack_cmd max] 3] ns TNS"
}

# Stops the stage on any supply pin without a net.
proc check_supplies {} {
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend missing "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] supply pins without a net: [join [lrange $missing 0 9] {, }]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
