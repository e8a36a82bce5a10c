source flow/lib/setup.tcl

read_timing_views
read_db $out_dir/2_floorplan.odb
set_kit_rules
set_layers
read_constraints place
set block [ord::get_db_block]

# tie cells beside their loads, buffers at the ports
set tie_lib [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
repair_tie_fanout -separation 5 $tie_lib/$tie_cell/HI
repair_tie_fanout -separation 5 $tie_lib/$tie_cell/LO
remove_buffers
set_dont_touch [get_nets scan_en]
buffer_ports -buffer_cell $port_driver
unset_dont_touch [get_nets scan_en]

# A net of 21,000 loads stalls the resizer, so scan_en gets its port
# buffer and a tree of its own before placement.
source flow/lib/scan.tcl
scan_enable_tree $scan_enable_fanout $scan_enable_buffer 0

# Each synchroniser's stages stay wired flop to flop: timing-driven
# placement buffered one of them once the estimate priced its wire at the
# kit's RC. The nets are opened only for the scan stitching.
set sync_nets [get_nets -of_objects [get_pins -of_objects [get_cells $sync_first_stage] -filter "direction==output"]]
if {![llength $sync_nets]} { error "place: no synchroniser first stages match $sync_first_stage" }
set_dont_touch $sync_nets

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters $tie_cell -left 1 -right 1

# global placement
# With a site of padding on each side the cells fill 64% of the placeable
# area. At a target density of 0.60 (run 09) the placer could not hold
# them, and spilled lane cells through the macro rows.
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# The strip above the candidate store row opens now, for the buffers and
# clock buffers of the capture registers placed there at the floorplan.
set macro_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}] }
}
set lifted 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [[$blockage getBBox] yMin] > $macro_top} {
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
if {$lifted != 1} { error "place: $lifted strip blockages found, 1 expected" }

# the SRAM capture registers may now be resized and legalised like any other
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [is_scan_flop [$inst getMaster]]} {
        $inst setPlacementStatus PLACED
    }
}

# scan chains and the scan_en tree by location
unset_dont_touch $sync_nets
scan_stitch_chains $scan_chains $sync_first_stage $report_dir/scan_chains.txt
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $sync_first_stage] -filter "direction==output"]]
scan_enable_tree $scan_enable_fanout $scan_enable_buffer 1

# Clock gates at the middle of their registers. The placer puts a gate by
# its enable logic, and in run 19 the intake's input gate stood so far from
# its registers that the tree put three repeaters (0.9 ns at ss) between
# them, which made the gated port registers the latest of the clock.
set moved_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        incr count
    }
    if {!$count} continue
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    incr moved_gates
}
puts "place: $moved_gates clock gates moved to the middle of their registers"
estimate_parasitics -placement
save_stage 3_1_global
timing_report 3_1_global

# repair and legalise
repair_design
detailed_placement
estimate_parasitics -placement
# the margin covers what the second legalisation takes back
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

# every supply pin on the grid
global_connect
check_supplies

estimate_parasitics -placement
check_constraints $report_dir/place_check_setup.txt
timing_report 3_place
save_stage 3_place
write_def $out_dir/3_place.def
