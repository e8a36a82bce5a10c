source flow/lib/setup.tcl

read_physical_views
read_liberty $lib_dir/$synth_lib
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

proc has_pin {master name} {
    return [expr {[$master findMTerm $name] ne "NULL"}]
}

proc is_scan_flop {master} {
    return [expr {[has_pin $master SCD] && [has_pin $master SCE] && [has_pin $master Q]}]
}

proc is_latch {master} {
    return [expr {([has_pin $master GATE] || [has_pin $master GATE_N]) && [has_pin $master D] && [has_pin $master Q]}]
}

# Buffers and inverters are told apart by their Liberty function, so delay
# cells and clock tree cells need no list. The answer is {input output
# inverting}, or empty for any other cell.
set pass_cells {}
proc pass_cell {master} {
    global pass_cells
    set name [$master getName]
    if {[dict exists $pass_cells $name]} { return [dict get $pass_cells $name] }
    set inputs {}
    set outputs {}
    set others 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        switch [$mterm getIoType] {
            INPUT { lappend inputs [$mterm getName] }
            OUTPUT { lappend outputs [$mterm getName] }
            default { incr others }
        }
    }
    set result {}
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne "" && [llength $inputs] == 1 && [llength $outputs] == 1 && !$others} {
        set input [lindex $inputs 0]
        set port [$cell find_liberty_port [lindex $outputs 0]]
        if {$port ne "NULL"} {
            set function [$port function]
            if {$function eq $input} { set result [list $input [lindex $outputs 0] 0] }
            if {$function eq "!$input"} { set result [list $input [lindex $outputs 0] 1] }
        }
    }
    dict set pass_cells $name $result
    return $result
}

# Scan inputs, lockup latches and scan_out ports that a net reaches through
# buffers and inverters, each as {kind object buffers inverters}.
proc scan_loads {net buffers inverters} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port [$bterm getName] $buffers $inverters] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [is_scan_flop $master]} {
            lappend found [list flop $inst $buffers $inverters]
            continue
        }
        if {$pin eq "D" && [is_latch $master] && ![has_pin $master SCD]} {
            lappend found [list latch $inst $buffers $inverters]
            continue
        }
        lassign [pass_cell $master] input output inverting
        if {$input eq $pin} {
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[scan_loads $next [expr {$buffers + !$inverting}] [expr {$inverters + $inverting}]]
            }
        }
    }
    return $found
}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates, with a leading ! when the flop sees it inverted.
proc clock_port {iterm} {
    if {$iterm eq "NULL"} { return none }
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted % 2 ? "!" : ""}][$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        set master [$inst getMaster]
        lassign [pass_cell $master] input output inverting
        if {[has_pin $master GCLK]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {$input ne ""} {
            set net [[$inst findITerm $input] getNet]
            incr inverted $inverting
        } else {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    return none
}

# chains from scan_in to scan_out
set problems {}
set on_chain {}
set lines {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$port getNet]
    set last "scan_in\[$chain\]"
    set flops 0
    set latches 0
    set buffers 0
    set inverters 0
    set clocks {}
    while {1} {
        if {$net eq "NULL"} {
            lappend problems "chain $chain: $last drives no net"
            break
        }
        set loads [scan_loads $net 0 0]
        if {[llength $loads] != 1} {
            lappend problems "chain $chain: $last reaches [llength $loads] scan inputs or outputs"
            break
        }
        lassign [lindex $loads 0] kind load path_buffers path_inverters
        incr buffers $path_buffers
        incr inverters $path_inverters
        if {$kind eq "port"} {
            if {$load ne "scan_out\[$chain\]"} { lappend problems "chain $chain: ends on $load" }
            break
        }
        if {[dict exists $on_chain $load]} {
            lappend problems "chain $chain: [$load getName] is already on chain [dict get $on_chain $load]"
            break
        }
        dict set on_chain $load $chain
        if {$kind eq "flop"} {
            incr flops
            dict incr clocks [clock_port [$load findITerm CLK]]
        } else {
            incr latches
        }
        set last [$load getName]
        set net [[$load findITerm Q] getNet]
    }
    set clock [lindex [dict keys $clocks] 0]
    if {[dict size $clocks] > 1} {
        lappend problems "chain $chain: flops on several clocks ($clocks)"
        set clock mixed
    }
    if {$clock eq ""} { set clock none }
    lappend lines "chain $chain $clock $flops $buffers $inverters $latches"
    incr chain
}
if {$chain == 0} { lappend problems "no port scan_in\[0\]" }

# every sequential cell other than a clock gate belongs on a chain
set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $master]} { incr scan_flops }
    if {[has_pin $master GCLK] || [dict exists $on_chain $inst]} continue
    if {[has_pin $master CLK] || [has_pin $master CLK_N] || [has_pin $master GATE] || [has_pin $master GATE_N]} {
        lappend off_chain "[$inst getName] ([$master getName])"
    }
}
if {[llength $off_chain]} {
    lappend problems "[llength $off_chain] sequential cells on no chain: [join [lrange $off_chain 0 4] {, }]"
}

lappend lines "scan_flops $scan_flops" "problems [llength $problems]"
foreach problem $problems { puts "trace: $problem" }
set file [open $::env(TRACE) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
