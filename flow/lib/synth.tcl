# yosys -c flow/lib/synth.tcl, from the project root, with BLOCK, RTL_FILES, KIT_DIR and OUT_DIR set
yosys -import

set block_name $::env(BLOCK)
source flow/$block_name/config.tcl
source $::env(KIT_DIR)/dont_use.tcl
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set liberty $lib_dir/$synth_lib
set sram_liberty [glob $::env(KIT_DIR)/sram/${sram_master}_*.lib]
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# read
read_liberty -lib -overwrite $liberty
read_liberty -lib -overwrite $sram_liberty
set slang_args [list -j $threads --keep-hierarchy --top $design -D SYNTHESIS]
dict for {name value} $parameters {
    lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
chformal -remove
delete {t:$print}

# Register arrays are mapped to flops word by word before synthesis, which
# would otherwise widen them first and name a word's flops after another
# word (list_s2_q[1][0] for word 16), so that the netlist's register names
# no longer match the RTL's.
memory_map

# Units stay whole until they are mapped. Flat synthesis would merge the
# lanes' equal input registers into one set that drives the whole die.
select -set units $design/c:* %M
setattr -mod -set keep_hierarchy 1 @units
set units [split [string trim [tee -q -s result.string select -list-mod @units]] \n]

# generic synthesis: Han-Carlson adders, since the default ripple carry
# left 3 to 5 ns of negative slack and Kogge-Stone gave 7% more cells
synth -top $design -flatten -noabc -booth -extra-map +/choices/han-carlson.v

# clock gates and flops
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_flops
splitnets
# splitnets adds its wires in the order of their addresses in memory, which
# differs between runs and renumbers every later wire and cell. Sorting by
# name makes the netlist repeat byte for byte.
sort
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $liberty {*}$dont_use_args
opt -purge

# cells
setundef -zero
set constr $out_dir/abc.constr
set file [open $constr w]
puts $file "set_driving_cell $port_driver"
puts $file "set_load [expr {$port_load_pf * 1000}]"
close $file
# a delay-oriented script: ABC's own gave 35% fewer cells but left 3.5 ns
# of negative slack before placement
abc -script flow/lib/abc.script -liberty $liberty {*}$dont_use_args -constr $constr
splitnets
sort
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf $port_driver A X
opt_clean -purge

# unit report
set text [tee -q -s result.string stat -liberty $liberty -liberty [lindex $sram_liberty 0]]
set file [open $report_dir/synth_stat.txt w]
puts $file $text
close $file

set file [open [lindex $sram_liberty 0]]
regexp {\marea\s*:\s*([0-9.]+)} [read $file] -> macro_area
close $file
set lines [list [format "%-32s %8s %8s %8s %12s" unit cells flops macros cell_um2]]
set total {0 0 0 0.0}
foreach block [lrange [regexp -all -inline -indices {=== \S+ ===} $text] 0 end] {
    lassign $block start end
    set name [string range $text [expr {$start + 4}] [expr {$end - 4}]]
    set body [string range $text $end end]
    regexp {^(.*?)(=== |$)} $body -> body
    if {![regexp -line {^\s*(\d+)\s+\S+\s+cells\s*$} $body -> cells]} {
        error "no cell count for $name in the statistics"
    }
    regexp {Chip area for module[^:]*:\s*([0-9.]+)} $body -> area
    set flops 0
    set macros 0
    foreach {- count cell} [regexp -all -line -inline {^\s*(\d+)\s+\S+\s+(\S+)\s*$} $body] {
        if {[regexp "^${std_prefix}s?e?df" $cell]} { incr flops $count }
        if {$cell eq $sram_master} { incr macros $count }
    }
    set area [expr {$area - $macros * $macro_area}]
    regsub {^\\} $name {} name
    regsub {^[^$]*\$[^.]*\.} $name {} name
    lappend lines [format "%-32s %8d %8d %8d %12.1f" $name $cells $flops $macros $area]
    lassign $total total_cells total_flops total_macros total_area
    set total [list [incr total_cells $cells] [incr total_flops $flops] [incr total_macros $macros] [expr {$total_area + $area}]]
}
lappend lines [format "%-32s %8d %8d %8d %12.1f" total {*}$total]
set file [open $report_dir/synth_units.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# flat netlist, each unit's cells named under its instance
yosys rename -enumerate -pattern _%_ @units
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
tee -q -o $report_dir/synth_check.txt check
