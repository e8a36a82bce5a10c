source flow/lib/setup.tcl

set final_db $out_dir/6_final.odb
if {[info exists ::env(FINAL_DB)]} { set final_db $::env(FINAL_DB) }
set parasitics_dir $::env(PARASITICS_DIR)
file mkdir $parasitics_dir

read_db $final_db
set tech [ord::get_db_tech]

# The platform's technology LEF in the database has no via resistance, so
# the cuts get the kit's values, and wires take each corner's resistance
# from the extraction rules rather than the LEF's nominal one.
set tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set file [open $tech_lef]
set layer ""
set cuts 0
foreach line [split [read $file] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} continue
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
    if {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set cut [$tech findLayer $layer]
        if {$cut eq "NULL" || [$cut getType] ne "CUT"} { error "$tech_lef: $layer is no cut layer of the database" }
        $cut setResistance $ohms
        incr cuts
    }
}
close $file
if {$cuts != 5} { error "$tech_lef: $cuts via resistances, mcon to via4 expected" }

# maximum RC for the slow corner, nominal for the typical, minimum for the fast
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {pvt suffix} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules.$suffix.calibre
    write_spef $parasitics_dir/$pvt.spef.part
    file rename -force $parasitics_dir/$pvt.spef.part $parasitics_dir/$pvt.spef
    puts "views: $pvt.spef with the $suffix rules and the kit's via resistance"
}
