# Extraction at each corner's rules, then the slack on it. The database and
# the DEF must be written first, since extraction drops the router's patches.
proc extract_and_time {name} {
    global out_dir
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    foreach {corner suffix} {slow max fast min} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules.$suffix.calibre -lef_res
        write_spef $out_dir/${name}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $out_dir/${name}_$corner.spef
    }
    timing_report $name
}
