source flow/$::env(BLOCK)/config.tcl
set pvt $::env(PVT)
set check_dir $::env(CHECK_DIR)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
file mkdir $check_dir

proc stop_on_warnings {log what} {
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        error "$what: [llength $warnings] warnings\n[join $warnings \n]"
    }
}

proc write_port_slacks {path} {
    set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    set file [open $path w]
    foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
        set object [get_ports $port]
        set direction [get_property $object direction]
        if {$port in $clocks || $direction ni {input output}} continue
        puts $file "$port $direction [get_property $object slack_max] [get_property $object slack_min]"
    }
    close $file
}

# the top: every signal pin of the model brought out under its own name
set model $::env(MODEL_DIR)/${design}_$pvt.lib
read_liberty $lib_dir/$std_prefix$pvt.lib
read_liberty $model

set file [open $model]
set text [read $file]
close $file
set bits {}
set name ""
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} continue
    if {$name ne "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
        if {$direction in {input output}} { dict set bits $name $direction }
        set name ""
    }
}
set ports {}
dict for {bit direction} $bits {
    if {[regexp {^(.+)\[(\d+)\]$} $bit -> base index]} {
        dict lappend ports $base [list $direction $index]
    } else {
        dict lappend ports $bit [list $direction]
    }
}
set declarations {}
set connections {}
dict for {port entries} $ports {
    set range ""
    if {[llength [lindex $entries 0]] == 2} {
        set indices [lmap entry $entries { lindex $entry 1 }]
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "    [lindex $entries 0 0] $range$port;"
    lappend connections "        .$port\($port\)"
}
set top $check_dir/top_$pvt.v
set file [open $top w]
puts $file "module ${design}_top ([join [dict keys $ports] {, }]);"
puts $file [join $declarations \n]
puts $file "    $design u_block (\n[join $connections ",\n"]\n    );"
puts $file "endmodule"
close $file
read_verilog $top
link_design ${design}_top

# Each clock's insertion delay as the model gives it, midway between its
# earliest and latest clock tree path on the rising edge.
set insertion {}
foreach clock {clk ring_clk} {
    set earliest ""
    set latest ""
    if {[regexp "pin\\(\"$clock\"\\) \\{(.*?)\n    \\}\n" $text -> body]} {
        regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} $body -> earliest
        regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} $body -> latest
    }
    if {$earliest eq "" || $latest eq ""} { error "$model: no clock tree paths on $clock" }
    dict set insertion $clock [expr {($earliest + $latest) / 2.0}]
    puts [format "model_check: %s insertion %.4f ns in %s (%.4f to %.4f)" $clock [dict get $insertion $clock] [file tail $model] $earliest $latest]
}

# The block's SDC as read on the block, with every port delay moved from its
# reference register to the block's clock pin plus the model's insertion
# delay. Lines that name objects inside the block have no meaning at the top
# and are left out.
set sdc $check_dir/block_$pvt.sdc
set file [open $sdc]
set text [string map [list "\\\n" ""] [read $file]]
close $file
set kept {}
set moved 0
set dropped 0
foreach line [split $text \n] {
    if {[regexp {^\s*(#|$)} $line] || [regexp {^current_design\M} $line]} continue
    if {[regexp {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\](.*)$} $line -> kind value clock rest]} {
        if {![dict exists $insertion $clock]} { error "$sdc: port delay on $clock, which the model has no insertion delay for" }
        if {![regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $rest " -reference_pin \[get_pins {u_block/$clock}\]" rest]} {
            error "$sdc: a port delay without a reference register: $line"
        }
        lappend kept [format "set_%s_delay %.4f -clock \[get_clocks {%s}\]%s" $kind [expr {$kind eq "input" ? $value + [dict get $insertion $clock] : $value - [dict get $insertion $clock]}] $clock $rest]
        incr moved
        continue
    }
    # The model's arcs already carry the block's derates.
    if {[regexp {^set_timing_derate\M} $line]} {
        incr dropped
        continue
    }
    if {[regexp {get_(pins|cells|nets|lib_cells)} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
set top_sdc $check_dir/top_$pvt.sdc
set file [open $top_sdc w]
puts $file [join $kept \n]
close $file
sta::redirect_string_begin
set failed [catch {read_sdc $top_sdc} message]
set log [sta::redirect_string_end]
if {$failed} { error "$top_sdc: $message" }
stop_on_warnings $log $top_sdc
puts "model_check: $moved port delays moved to the insertion delay, $dropped derate and inner-object lines left out"

write_port_slacks $check_dir/model_$pvt.txt
