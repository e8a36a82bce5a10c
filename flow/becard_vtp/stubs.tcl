source flow/lib/setup.tcl

read_timing_views
read_db $out_dir/5_4b_eco.odb
set_kit_rules
set_layers
set ::clock_tree_built 1
read_constraints route
set block [ord::get_db_block]
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# The core grid's met4 straps end 0.6 um above each macro's top edge, where
# the port-1 data pins leave it upwards. In run 19 four of those pins lay
# under a strap end, and their nets kept the router's last violations
# through every pass. Each strap end within 5 um of a top edge is cut back
# to 5 um, which is still clear of the rows, with its via to the met5 strap
# that runs along the candidate store's edge, and the nets of the top-edge
# pins under a cut strap are routed again.
set stub_length [dbu 5.0]
set tops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tops $inst }
}

set cuts {}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        set wires [$swire getWires]
        foreach box $wires {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} continue
            foreach macro $tops {
                set edge [[$macro getBBox] yMax]
                if {[$box xMax] <= [[$macro getBBox] xMin] || [$box xMin] >= [[$macro getBBox] xMax]} continue
                if {[$box yMin] < $edge || [$box yMin] >= $edge + $stub_length} continue
                set bottom [expr {$edge + $stub_length}]
                set vias {}
                foreach via $wires {
                    if {![$via isVia]} continue
                    if {[$via xMax] > [$box xMin] && [$via xMin] < [$box xMax] && [$via yMin] < $bottom && [$via yMax] > [$box yMin]} {
                        lappend vias $via
                    }
                }
                lappend cuts [list $swire $box $macro $bottom $vias]
            }
        }
    }
}

set nets {}
set lines {}
foreach cut $cuts {
    lassign $cut swire box macro bottom vias
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set layer [$box getTechLayer]
    lappend lines [format "%s %s met4 %.2f-%.2f: end %.2f to %.2f um, %d vias" [[$swire getNet] getName] [$macro getName] \
        [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {$bottom / 1000.0}] [llength $vias]]
    foreach via $vias { odb::dbSBox_destroy $via }
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer $x0 $bottom $x1 $y1 STRIPE

    # top-edge pins of the macro under the cut part, or within a track of it
    set edge [[$macro getBBox] yMax]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [$iterm getBBox]
        if {abs([$pin yMax] - $edge) > 1000} continue
        if {[$pin xMax] + 920 <= $x0 || [$pin xMin] - 920 >= $x1} continue
        dict set nets [$net getName] $net
    }
}
set file [open $report_dir/5_5_stubs.txt w]
puts $file [join $lines \n]
puts $file "nets routed again: [join [lsort [dict keys $nets]] { }]"
close $file
puts "stubs: [llength $cuts] strap ends cut back, [dict size $nets] nets routed again"

global_route -start_incremental
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_5_stubs_congestion.rpt
detailed_route -output_drc $report_dir/5_5_stubs_drc.rpt -droute_end_iter 20 -verbose 1
check_antennas -report_file $report_dir/5_5_stubs_antennas.rpt

global_connect
check_supplies
save_stage 5_5_stubs
