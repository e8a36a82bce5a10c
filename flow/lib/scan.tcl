# Scan by odb: flops are replaced by their scan twins after the floorplan
# and stitched by location after global placement. The tool's own DFT step
# mixes clocks in a chain and can end a chain on a synchroniser, so it is
# not used.

proc scan_flop_twin {master} {
    global std_prefix
    if {![regexp "^${std_prefix}(e?df\[a-z\]+_\\d+)\$" [$master getName] -> short]} { return NULL }
    return [[ord::get_db] findMaster ${std_prefix}s$short]
}

proc is_scan_flop {master} {
    global std_prefix
    return [regexp "^${std_prefix}s(e?df\[a-z\]+)_\\d+\$" [$master getName]]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "scan: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Removes tie cells that drive nothing after a rewiring.
proc remove_idle_ties {} {
    global tie_cell
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $tie_cell} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} { set busy 1 }
        }
        if {$busy} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $iterm disconnect
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    return $removed
}

# Each flop with a scan twin is replaced in place under its own name. SCE
# goes to scan_en. SCD holds the flop's own Q until the chains are
# stitched, because an open input would be an unconstrained endpoint.
proc scan_replace_flops {} {
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_flop_twin [$inst getMaster]]
        if {$twin eq "NULL"} continue
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            set iterm [$scan findITerm $pin]
            if {$iterm eq "NULL"} { error "scan: [$twin getName] has no pin $pin" }
            $iterm connect $net
        }
        [$scan findITerm SCE] connect $enable
        set q [$scan findITerm Q]
        if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "${name}_scan_q"] }
        [$scan findITerm SCD] connect [$q getNet]
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr count
    }
    puts "scan: $count flops replaced by their scan twins"
}

# The RTL takes every clock gate's test enable from scan_en, so a gate on
# another net is an error in the RTL or the synthesis, not something to rewire.
proc check_clock_gates {} {
    global clock_gate_cell
    set enable [port_net scan_en]
    set count 0
    set wrong {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
        incr count
        set net [[$inst findITerm SCE] getNet]
        if {$net ne $enable} {
            lappend wrong "[$inst getName] ([expr {$net eq "NULL" ? "open" : [$net getName]}])"
        }
    }
    if {[llength $wrong]} {
        error "scan: [llength $wrong] of $count clock gates have SCE off scan_en: [join [lrange $wrong 0 4] {, }]"
    }
    puts "scan: $count clock gates, every one opened by scan_en"
}

# The port that a clock pin's tree starts from, through buffers, inverters
# and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return "" }
        set next NULL
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
        }
        set net $next
    }
    return ""
}

proc flop_at {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders items {x y payload} in a serpentine of horizontal strips of the
# given height, upwards or downwards.
proc serpentine {items strip upwards} {
    set strips {}
    foreach item $items {
        dict lappend strips [expr {int([lindex $item 1] / $strip)}] $item
    }
    set order [lsort -integer [dict keys $strips]]
    if {!$upwards} { set order [lreverse $order] }
    set result {}
    set east 1
    foreach key $order {
        set sorted [lsort -integer -index 0 [dict get $strips $key]]
        if {!$east} { set sorted [lreverse $sorted] }
        lappend result {*}$sorted
        set east [expr {!$east}]
    }
    return $result
}

proc buffer_port_net {net buffer name at} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "A"} { $iterm connect $net }
        if {$pin eq "X"} { $iterm connect $out }
    }
    if {[llength $at]} {
        $inst setLocation {*}$at
        $inst setPlacementStatus PLACED
    }
    return $out
}

# Stitches the chains by location. chains is a list of {clock count}, in
# port order: {clk 7 ring_clk 1} gives chains 0 to 6 on clk and 7 on
# ring_clk. Each clock's flops are cut into vertical stripes of equal count,
# one a chain, west to east in the order of the chains' scan_in pins. A
# chain runs up the west half of its stripe and down the east half, so it
# starts and ends at the south edge, where its ports are. A synchroniser's
# first stage goes right before its second stage, to avoid a chain that
# leaves it for another flop or ends on it.
proc scan_stitch_chains {chains first_stage report} {
    global port_driver
    set block [ord::get_db_block]

    set groups {}
    set units {}
    set followers {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop [$inst getMaster]] || ![string match $first_stage [$inst getName]]} continue
        set loads {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} { lappend loads [$iterm getInst] }
        }
        set loads [lsort -unique $loads]
        if {[llength $loads] != 1 || ![is_scan_flop [[lindex $loads 0] getMaster]]} {
            error "scan: [$inst getName] does not feed exactly one flop"
        }
        dict set followers [lindex $loads 0] $inst
    }
    set first_stages [dict values $followers]
    foreach inst [$block getInsts] {
        if {![is_scan_flop [$inst getMaster]] || $inst in $first_stages} continue
        set clock [clock_source [$inst findITerm CLK]]
        set unit [list $inst]
        if {[dict exists $followers $inst]} { set unit [list [dict get $followers $inst] $inst] }
        dict lappend groups $clock [list {*}[flop_at $inst] $unit]
    }
    set known {}
    foreach {clock count} $chains { lappend known $clock }
    foreach clock [dict keys $groups] {
        if {$clock ni $known} { error "scan: [llength [dict get $groups $clock]] flops on clock '$clock', which has no chain" }
    }

    set lines [list [format "%-6s %-10s %8s %12s" chain clock flops length_um]]
    set index 0
    foreach {clock count} $chains {
        set ports {}
        for {set i 0} {$i < $count} {incr i} {
            set port [$block findBTerm "scan_in\[[expr {$index + $i}]\]"]
            if {$port eq "NULL"} { error "scan: no port scan_in\[[expr {$index + $i}]\]" }
            set box [$port getBBox]
            lappend ports [list [expr {$index + $i}] [$box xMin]]
        }
        set ports [lsort -integer -index 1 $ports]
        set items [lsort -integer -index 0 [dict get $groups $clock]]
        set size [expr {double([llength $items]) / $count}]
        for {set stripe 0} {$stripe < $count} {incr stripe} {
            set chain [lindex $ports $stripe 0]
            set members [lrange $items [expr {round($stripe * $size)}] [expr {round(($stripe + 1) * $size) - 1}]]
            set half [expr {[llength $members] / 2}]
            set west [lrange $members 0 [expr {$half - 1}]]
            set east [lrange $members $half end]

            # strips about as high as the flops' spacing along the chain
            set xs [lsort -integer [lmap item $members {lindex $item 0}]]
            set ys [lsort -integer [lmap item $members {lindex $item 1}]]
            set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
            set strip [expr {max(5000, min(100000, int(sqrt(3.0 * $area / max(1, [llength $members])))))}]
            set order [concat [serpentine $west $strip 1] [serpentine $east $strip 0]]

            set net [port_net "scan_in\[$chain\]"]
            set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
            set at [list [$port_box xMin] [[$block getCoreArea] yMin]]
            set net [buffer_port_net $net $port_driver "scan_in_${chain}_buffer" $at]
            set length 0.0
            set flops 0
            set previous [list [$port_box xMin] [$port_box yMin]]
            foreach item $order {
                foreach inst [lindex $item 2] {
                    [$inst findITerm SCD] disconnect
                    [$inst findITerm SCD] connect $net
                    set q [$inst findITerm Q]
                    set net [$q getNet]
                    if {$net eq "NULL"} {
                        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
                        $q connect $net
                    }
                    set at [flop_at $inst]
                    set length [expr {$length + abs([lindex $at 0] - [lindex $previous 0]) + abs([lindex $at 1] - [lindex $previous 1])}]
                    set previous $at
                    incr flops
                }
            }

            # scan_out is tied low in the RTL, so it has no port buffer yet
            set port [$block findBTerm "scan_out\[$chain\]"]
            if {$port eq "NULL"} { error "scan: no port scan_out\[$chain\]" }
            set box [$port getBBox]
            set at [list [$box xMin] [[$block getCoreArea] yMin]]
            set out [buffer_port_net $net $port_driver "scan_out_${chain}_buffer" $at]
            if {[$port getNet] ne "NULL"} { $port disconnect }
            $port connect $out
            lappend lines [format "%-6d %-10s %8d %12.0f" $chain $clock $flops [expr {$length / 1000.0}]]
        }
        incr index $count
    }
    set removed [remove_idle_ties]
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    puts "scan: $removed idle tie cells removed"
}

# scan_en reaches every scan flop and clock gate. Its loads are split in
# quadrants down to groups of at most leaf_size, and each group gets a
# buffer at its centre. Before placement the split follows the instance
# names, which keeps register banks together, and the tree is built again
# by location with the chains.
proc scan_enable_tree {leaf_size buffer placed} {
    global port_driver clock_gate_cell
    set block [ord::get_db_block]
    set port [$block findBTerm scan_en]
    set root [port_net scan_en]

    set loads {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_scan_flop $master] && [$master getName] ne $clock_gate_cell} continue
        set pin [$inst findITerm SCE]
        $pin disconnect
        lappend loads [list [$inst getName] $pin]
    }
    remove_buffer_tree $root
    set items {}
    if {$placed} {
        foreach load $loads {
            lappend items [list {*}[flop_at [[lindex $load 1] getInst]] [lindex $load 1]]
        }
        set box [$port getBBox]
        set at [list [$box xMin] [[$block getCoreArea] yMin]]
    } else {
        set rank 0
        foreach load [lsort -index 0 $loads] {
            lappend items [list [incr rank] 0 [lindex $load 1]]
        }
        set at {}
    }
    set net [buffer_port_net $root $port_driver scan_en_buffer $at]
    set ::scan_enable_buffers 0
    if {$placed} {
        # By location, the loads are first split at the middle of each
        # macro row, and each side gets a buffer of its own, so that no
        # buffer drives loads on both sides of a row. The quadrant split
        # alone gave run 17 a buffer below the track store driving loads
        # above it (0.713 pF, 3.8 ns of slew at ss at the next buffer).
        set cuts {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$middle ni $cuts} { lappend cuts $middle }
        }
        set bands {}
        foreach item $items {
            set band 0
            foreach cut $cuts {
                if {[lindex $item 1] > $cut} { incr band }
            }
            dict lappend bands $band $item
        }
        foreach band [lsort -integer [dict keys $bands]] {
            set group [dict get $bands $band]
            set out [buffer_port_net $net $buffer scan_enable_buffer_[incr ::scan_enable_buffers] [centroid $group]]
            enable_group $group $out $leaf_size $buffer $placed
        }
        puts "scan: scan_en loads in [dict size $bands] bands between [llength $cuts] macro rows"
    } else {
        enable_group $items $net $leaf_size $buffer $placed
    }
    puts "scan: scan_en drives [llength $loads] loads through $::scan_enable_buffers buffers"
}

# Removes the buffers below a net and their nets, repair buffers included.
proc remove_buffer_tree {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output eq "NULL" || [[$iterm getMTerm] getName] ne "A"} {
            error "scan: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], which is no buffer"
        }
        set child [$output getNet]
        odb::dbInst_destroy $inst
        if {$child ne "NULL"} {
            remove_buffer_tree $child
            odb::dbNet_destroy $child
        }
    }
}

proc centroid {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc enable_group {items net leaf_size buffer placed} {
    if {[llength $items] <= $leaf_size} {
        foreach item $items { [lindex $item 2] connect $net }
        return
    }
    set items [lsort -integer -index 0 $items]
    set half [expr {[llength $items] / 2}]
    foreach side [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]] {
        set side [lsort -integer -index [expr {$placed ? 1 : 0}] $side]
        set quarter [expr {[llength $side] / 2}]
        foreach group [list [lrange $side 0 [expr {$quarter - 1}]] [lrange $side $quarter end]] {
            if {![llength $group]} continue
            set at [expr {$placed ? [centroid $group] : {}}]
            set name scan_enable_buffer_[incr ::scan_enable_buffers]
            set out [buffer_port_net $net $buffer $name $at]
            enable_group $group $out $leaf_size $buffer $placed
        }
    }
}
