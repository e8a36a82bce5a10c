source flow/lib/setup.tcl

read_timing_views
read_db $out_dir/5_6_sync.odb
set_kit_rules
set_layers
set block [ord::get_db_block]

# Plain fill only: the routed wires are final here, and decap cells can
# break spacing to them.
filler_placement $fill_cells
check_placement

global_connect
check_supplies

save_stage 6_final
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
