source flow/lib/setup.tcl
source flow/lib/extract.tcl

read_timing_views
read_db $out_dir/5_1_grt.odb
set_kit_rules
set_layers
set ::clock_tree_built 1
read_constraints route
read_guides $out_dir/5_1_grt.guide

# Detailed route on the layers that set_layers gives. In run 11 the count
# fell to 20 by the 11th iteration and stayed there, at the track store's
# bottom edge, which the floorplan now keeps clear. The cap only bounds a
# run that does not converge.
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -droute_end_iter 30 -verbose 1
write_db $out_dir/5_2_route_unrepaired.odb

# Diodes added here need more passes of the router. On detailed routes the
# repair serves one round only (GRT-0121), and in run 11 its 1,291 diodes
# reopened 20,868 violations, which 8 passes left at 86.
check_antennas -report_file $report_dir/5_2_route_antennas.rpt
if {[repair_antennas -iterations 1 -ratio_margin 30 -allow_congestion]} {
    detailed_route -output_drc $report_dir/5_2_route_drc.rpt -droute_end_iter 30 -verbose 1
    check_antennas -report_file $report_dir/5_2_route_antennas.rpt
}

global_connect
check_supplies
save_stage 5_2_route
write_def $out_dir/5_2_route.def

extract_and_time 5_2_route
