source flow/lib/setup.tcl

read_timing_views
read_db $out_dir/5_5_stubs.odb
set_kit_rules
set_layers
set ::clock_tree_built 1
read_constraints route
set block [ord::get_db_block]

# The stages of a synchroniser stay wired flop to flop, so hold repair cannot
# pad the path between them. The tree builder put the two stages of
# u_ring.u_capture_sync on different branches of ring_clk, 0.34 ns apart at
# ff, and run 19 missed hold there by 0.049 ns. Every second stage is hung
# on the leaf net of its first stage, and both nets are routed again.
set nets {}
set lines {}
foreach first [$block getInsts] {
    if {![string match $sync_first_stage [$first getName]]} continue
    set second [$block findInst [string map {stage1_reg stage2_reg} [$first getName]]]
    if {$second eq "NULL"} { error "sync: no second stage beside [$first getName]" }
    set source [[$first findITerm CLK] getNet]
    set pin [$second findITerm CLK]
    set old [$pin getNet]
    if {$old eq $source} continue
    $pin disconnect
    $pin connect $source
    dict set nets [$source getName] $source
    dict set nets [$old getName] $old
    lappend lines "[$second getName]: CLK from [$old getName] to [$source getName]"
}
set file [open $report_dir/5_6_sync.txt w]
puts $file [join $lines \n]
close $file
puts "sync: [llength $lines] second stages moved to their first stage's clock net"

global_route -start_incremental
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_6_sync_congestion.rpt
detailed_route -output_drc $report_dir/5_6_sync_drc.rpt -droute_end_iter 20 -verbose 1
check_antennas -report_file $report_dir/5_6_sync_antennas.rpt

global_connect
check_supplies
save_stage 5_6_sync
