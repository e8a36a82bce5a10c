source flow/lib/setup.tcl

set final_db $out_dir/6_final.odb
if {[info exists ::env(FINAL_DB)]} { set final_db $::env(FINAL_DB) }
set views_dir $out_dir/views
file mkdir $views_dir

read_db $final_db
set block [ord::get_db_block]

# abstract
set lef $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# write_abstract_lef keeps a port that has no pin shape as a pin without a
# port, with no message, so every port must have a shape in the abstract.
set file [open $lef]
set lines [split [read $file] \n]
close $file
set pin ""
set shaped {}
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*(RECT|POLYGON)\s} $line]} {
        dict set shaped $pin 1
    }
}
set unshaped {}
foreach bterm [$block getBTerms] {
    if {![dict exists $shaped [$bterm getName]]} { lappend unshaped [$bterm getName] }
}
if {[llength $unshaped]} {
    error "$lef has no shape for [llength $unshaped] ports: [join [lrange $unshaped 0 9] {, }]"
}

# netlists: with supplies and every cell for LVS, without supplies and
# physical-only cells for simulation and timing
write_verilog -include_pwr_gnd $views_dir/${design}_pg.v

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $views_dir/$design.v

puts "views: $lef with [dict size $shaped] pins, netlists ${design}_pg.v and $design.v"
