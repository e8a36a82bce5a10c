source flow/lib/setup.tcl

read_timing_views
read_db $out_dir/4_cts.odb
set_kit_rules
set_layers
set ::clock_tree_built 1
read_constraints route
set block [ord::get_db_block]

# Capacity kept back on each layer. met1 carries the cell pins and rails,
# and met2 the pin access, so they give up the most.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1

# The router stops on overflow. The database is saved first, so that the
# congestion can be looked at. Overflow iterations are capped, since run 07
# spent four hours in them without clearing its overflow.
proc route_globally {name args} {
    global report_dir out_dir
    if {[catch {global_route -congestion_iterations 30 -congestion_report_file $report_dir/${name}_congestion.rpt {*}$args} message]} {
        write_db $out_dir/5_1_grt_failed.odb
        error "$name: $message\nsee $report_dir/${name}_congestion.rpt"
    }
}

route_globally 5_1_grt -verbose
estimate_parasitics -global_routing
timing_report 5_1_grt_routed

# repair on global route parasitics
repair_design
global_route -start_incremental
detailed_placement
route_globally 5_1_grt_design -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_delay_cells
global_route -start_incremental
detailed_placement
route_globally 5_1_grt_timing -end_incremental

# The SRAM copy of the LEF gives its inputs an antenna gate area, so the
# nets into the macros are repaired too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $report_dir/5_1_grt_antennas.rpt

global_connect
check_supplies

# correlation inputs: slack and estimated net capacitance at global route
estimate_parasitics -global_routing
check_constraints $report_dir/grt_check_setup.txt
timing_report 5_1_grt
set file [open $report_dir/5_1_grt_slack.txt w]
foreach scene [sta::scenes] {
    puts $file [format "setup_slack_%s_ns %.3f" $scene [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
    puts $file [format "hold_slack_%s_ns %.3f" $scene [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
}
close $file
report_wire_length -net * -global_route -file $report_dir/5_1_grt_wire_length.csv

# The wires' capacitance alone is written, because the extracted SPEF that
# it is compared with holds no pin capacitance.
set file [open $report_dir/5_1_grt_wire_cap.txt w]
set slow [sta::find_scene slow]
foreach net [get_nets *] {
    puts $file [format "%s %.6f" [get_full_name $net] [expr {[$net wire_capacitance $slow max] * 1e12}]]
}
close $file

write_guides $out_dir/5_1_grt.guide
save_stage 5_1_grt
