source flow/lib/setup.tcl
source flow/lib/extract.tcl

read_timing_views
read_db $out_dir/5_2_route.odb
set_kit_rules
set_layers
set ::clock_tree_built 1
read_constraints route
set block [ord::get_db_block]

# slack on the extracted wires of the routed block
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/5_2_route_$corner.spef
}
timing_report 5_3_eco_before
set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e9}]

# placement and connections before repair
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

if {$setup_before < 0.0 || $hold_before < 0.02} {
    lassign [snapshot] cells_before nets_before

    # repair on the extracted slack, then legalise only what moved
    global_route -start_incremental
    repair_timing -setup -repair_tns 100 -verbose
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $hold_margin -verbose
    set_dont_use $hold_delay_cells
    set_placement_padding -masters $tie_cell -left 1 -right 1
    detailed_placement
    check_placement

    # A net keeps its wires only if none of its cells was added, moved or
    # resized, so the router takes up every changed net afresh.
    lassign [snapshot] cells_after nets_after
    set moved {}
    dict for {name place} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
            dict set moved $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {[dict exists $moved [[$iterm getInst] getName]]} { set changed 1; break }
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: [dict size $moved] cells added, moved or resized, $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt

    detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
    if {[repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion]} {
        detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
    }
    check_antennas -report_file $report_dir/5_3_eco_antennas.rpt
} else {
    puts "eco: setup and hold met on the extracted wires, no change"
}

global_connect
check_supplies
save_stage 5_3_eco

write_def $out_dir/5_3_eco.def
extract_and_time 5_3_eco
