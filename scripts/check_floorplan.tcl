# usage: BLOCK=becard_vtp OUT_DIR=build/becard_vtp openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_FLOORPLAN_DB and CHECK_PLACED_DB name other databases than the
# block's 2_floorplan.odb and 3_place.odb.
#
# A missed target that signoff/pending lists under check_floorplan.NAME is
# reported as open and does not fail the run.

set failures 0
set results {}

proc result {status name detail} {
    global failures results
    if {$status eq "FAIL"} {
        set key check_floorplan.$name
        if {[file exists signoff/pending]} {
            set file [open signoff/pending]
            set pending [read $file]
            close $file
            if {[regexp -line "^[string map {. \\.} $key]\\s" $pending]} {
                set status OPEN
            }
        }
    }
    if {$status eq "FAIL"} { incr failures }
    lappend results "$status $name: $detail"
    puts "$status $name: $detail"
}

proc fatal {message} {
    puts "FAIL check_floorplan: $message"
    puts "CHECK_FLOORPLAN FAIL"
    exit 1
}

foreach variable {BLOCK OUT_DIR} {
    if {![info exists ::env($variable)]} { fatal "$variable is not set" }
}
set block_name $::env(BLOCK)
set config flow/$block_name/config.tcl
if {![file exists $config]} { fatal "no $config" }
source $config

set floorplan_db $::env(OUT_DIR)/2_floorplan.odb
set placed_db $::env(OUT_DIR)/3_place.odb
if {[info exists ::env(CHECK_FLOORPLAN_DB)]} { set floorplan_db $::env(CHECK_FLOORPLAN_DB) }
if {[info exists ::env(CHECK_PLACED_DB)]} { set placed_db $::env(CHECK_PLACED_DB) }
foreach path [list $floorplan_db $placed_db] {
    if {![file exists $path]} { fatal "no database $path" }
}

proc um {value} { return [expr {$value / 1000.0}] }

proc overlap {a0 a1 b0 b1} { return [expr {min($a1, $b1) - max($a0, $b0)}] }

proc is_flop {master} {
    global std_prefix
    return [regexp "^${std_prefix}s?e?df\[a-z\]+_\\d+\$" [$master getName]]
}

proc is_scan_flop {master} {
    global std_prefix
    return [regexp "^${std_prefix}s(e?df\[a-z\]+)_\\d+\$" [$master getName]]
}

# cell area by the plan's rule: standard cells without taps or fill, each
# flop at the area of its scan twin
proc cell_area {block} {
    global std_prefix tap_cell
    set db [[$block getChip] getDb]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[$master getName] eq $tap_cell} continue
        if {[string match "${std_prefix}fill*" [$master getName]] || [string match "${std_prefix}decap*" [$master getName]]} continue
        set size $master
        if {[regexp "^${std_prefix}(e?df\[a-z\]+_\\d+)\$" [$master getName] -> short]} {
            set twin [$db findMaster ${std_prefix}s$short]
            if {$twin ne "NULL"} { set size $twin }
        }
        set area [expr {$area + [um [$size getWidth]] * [um [$size getHeight]]}]
    }
    return $area
}

# core less macros and the hard blockages over the macro channels
proc placeable_area {block} {
    set core [$block getCoreArea]
    set area [expr {[um [$core dx]] * [um [$core dy]]}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set area [expr {$area - [um [$box getDX]] * [um [$box getDY]]}]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        set area [expr {$area - [um [$box getDX]] * [um [$box getDY]]}]
    }
    return $area
}

# utilisation, as the floorplan was sized
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
if {[$floorplan_block getDbUnitsPerMicron] != 1000} { fatal "unexpected database units" }
set floorplan_util [expr {100.0 * [cell_area $floorplan_block] / [placeable_area $floorplan_block]}]
set core [$floorplan_block getCoreArea]
set macro_width 0.0
foreach inst [$floorplan_block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { set macro_width [um [[$inst getMaster] getWidth]] }
}
set row_width [expr {4 * $macro_width + 2 * $channel_min + 3 * $inner_channel_min}]
set widened [expr {[um [$core dx]] < $row_width + 1.0}]
set target [expr {100.0 * $utilisation}]
set detail [format "%.1f%% of the placeable core at the floorplan, target %.0f%%" $floorplan_util $target]
if {abs($floorplan_util - $target) <= 1.0} {
    result PASS utilisation $detail
} elseif {$widened && $floorplan_util < $target} {
    result FAIL utilisation "$detail; the core was widened to the macro row"
} else {
    result FAIL utilisation $detail
}

read_db $placed_db
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != 1000} { fatal "unexpected database units" }
set core [$block getCoreArea]
set die [$block getDieArea]
set placed_util [expr {100.0 * [cell_area $block] / [placeable_area $block]}]
puts [format "NOTE utilisation_placed: %.1f%% with the placement's buffers and sizing" $placed_util]

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
set detail [format "die %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]
result [expr {abs($ratio - $aspect) <= 0.01 ? "PASS" : "FAIL"}] outline $detail

# macros: count, orientation, fixed, inside the core, no overlap
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
result [expr {[llength $srams] == 8 ? "PASS" : "FAIL"}] macro_count "[llength $srams] $sram_master"
set bad {}
foreach inst $srams {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} { lappend bad "[$inst getName] is [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[$inst getName] is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] leaves the core"
    }
    foreach other $srams {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[overlap [$box xMin] [$box xMax] [$o xMin] [$o xMax]] > 0 && [overlap [$box yMin] [$box yMax] [$o yMin] [$o yMax]] > 0} {
            lappend bad "[$inst getName] overlaps [$other getName]"
        }
    }
}
result [expr {[llength $bad] ? "FAIL" : "PASS"}] macros [expr {[llength $bad] ? [join $bad "; "] : "all R0, fixed, inside the core, apart"}]

# Channels at both ends of each row and between its macros, each under a
# hard placement blockage and free of rows and cells. An end channel runs
# from the end macro to the nearest row beside it, or to the core edge.
set rows {}
foreach inst $srams {
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set channels {}
set crossing {}
dict for {y insts} $rows {
    set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
    set first [[lindex $insts 0] getBBox]
    set last [[lindex $insts end] getBBox]
    set west [$core xMin]
    set east [$core xMax]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[overlap [$r yMin] [$r yMax] [$first yMin] [$first yMax]] <= 0} continue
        if {[$r xMax] <= [$first xMin]} {
            set west [expr {max($west, [$r xMax])}]
        } elseif {[$r xMin] >= [$last xMax]} {
            set east [expr {min($east, [$r xMin])}]
        } else {
            lappend crossing [$row getName]
        }
    }
    set left $west
    foreach inst $insts {
        set box [$inst getBBox]
        lappend channels [list $left [$box xMin] [$box yMin] [$box yMax]]
        set left [$box xMax]
    }
    lappend channels [list $left $east [$last yMin] [$last yMax]]
}
set bad {}
set narrowest 1e9
foreach channel $channels {
    lassign $channel x0 x1 y0 y1
    set width [um [expr {$x1 - $x0}]]
    set narrowest [expr {min($narrowest, $width)}]
    set where [format "channel at x %.1f to %.1f um, y %.1f um" [um $x0] [um $x1] [um $y0]]
    if {$width < $channel_min - 0.001} { lappend bad [format "%s is %.2f um wide" $where $width] }
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set b [$blockage getBBox]
        if {[$b xMin] <= $x0 && [$b xMax] >= $x1 && [$b yMin] <= $y0 && [$b yMax] >= $y1} { set covered 1 }
    }
    if {!$covered} { lappend bad "$where has no hard blockage over it" }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set b [$inst getBBox]
        if {[overlap [$b xMin] [$b xMax] $x0 $x1] > 0 && [overlap [$b yMin] [$b yMax] $y0 $y1] > 0} {
            lappend bad "$where holds [$inst getName]"
            break
        }
    }
}
foreach name [lrange $crossing 0 4] { lappend bad "row $name runs into a macro row" }
set expected [expr {5 * [dict size $rows]}]
if {[llength $channels] != $expected} { lappend bad "[llength $channels] channels, expected $expected" }
result [expr {[llength $bad] ? "FAIL" : "PASS"}] channels [expr {[llength $bad] ? [join $bad "; "] : [format "%d channels, narrowest %.2f um, all blocked" [llength $channels] $narrowest]}]

# pin sides; clk and rst_n under the middle channel of the track store row
proc side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set track_row [lsort -integer [dict keys $rows]]
set track_insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows [lindex $track_row 0]]]
set middle_left [[lindex $track_insts 1] getBBox]
set middle_right [[lindex $track_insts 2] getBBox]
set bad {}
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set at [side $bterm]
    if {[string match trk_* $name]} {
        set want west
    } elseif {[string match dec_* $name]} {
        set want east
    } else {
        set want south
    }
    if {$at ne $want} { lappend bad "$name on the $at edge" }
    if {$name in {clk rst_n}} {
        set box [$bterm getBBox]
        if {[$box xMin] < [$middle_left xMax] || [$box xMax] > [$middle_right xMin]} {
            lappend bad [format "%s at x %.1f um, outside the middle channel" $name [um [$box xMin]]]
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni {met1 met2 met3 met4}} { lappend bad "$name on [[$box getTechLayer] getName]" }
        }
    }
}
result [expr {[llength $bad] ? "FAIL" : "PASS"}] pins [expr {[llength $bad] ? [join $bad "; "] : "$count signal pins on their edges"}]

# routing layers: signals on met1 to met4, met5 for supplies only
set bad {}
if {$signal_layers ne {met1 met4}} { lappend bad "flow signal layers are [join $signal_layers -]" }
if {[lindex $clock_layers end] ne "met4"} { lappend bad "flow clock layers are [join $clock_layers -]" }
if {$supply_layer ne "met5"} { lappend bad "flow supply layer is $supply_layer" }
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getName] eq "met5"} {
            lappend bad "[$net getName] has met5 wiring"
            break
        }
    }
}
result [expr {[llength $bad] ? "FAIL" : "PASS"}] routing_layers [expr {[llength $bad] ? [join $bad "; "] : "signals met1 to met4, supplies up to met5"}]

# scan chains, traced from each scan_in through the flops' SCD pins
set scan_flops 0
set flops 0
foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]]} { incr flops }
    if {[is_scan_flop [$inst getMaster]]} { incr scan_flops }
}

proc driven_loads {net} {
    # the sinks behind buffers and inverters
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {__(buf|inv|clkbuf|clkinv|dlygate)} [$master getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[driven_loads [$out getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    return $found
}

proc clock_root {iterm} {
    # walks back from a clock pin through buffers, inverters and gates
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
        }
        set net $next
    }
    return ""
}

set chain_clocks {}
foreach {clock count} $scan_chains {
    for {set i 0} {$i < $count} {incr i} { lappend chain_clocks $clock }
}
if {$scan_flops == 0} {
    result FAIL scan_chains "no scan flops ($flops plain flops)"
} else {
    set bad {}
    set chains 0
    set chained 0
    if {$flops != $scan_flops} { lappend bad "[expr {$flops - $scan_flops}] flops without scan" }
    foreach index [lsearch -all $chain_clocks *] {
        set port [$block findBTerm "scan_in\[$index\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend bad "scan_in\[$index\] is missing or unconnected"
            continue
        }
        set net [$port getNet]
        set length 0
        set domains {}
        set ended ""
        while {$length <= $flops} {
            set loads {}
            foreach load [driven_loads $net] {
                if {([string match *dbBTerm* $load] && [string match scan_out* [$load getName]]) || ([string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCD")} {
                    lappend loads $load
                }
            }
            if {[llength $loads] != 1} {
                lappend bad "chain $index breaks after $length flops"
                break
            }
            set load [lindex $loads 0]
            if {[string match *dbBTerm* $load]} {
                set ended [$load getName]
                break
            }
            set inst [$load getInst]
            incr length
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL"} { dict set domains [clock_root $clock_pin] 1 }
            set q [$inst findITerm Q]
            if {$q eq "NULL" || [$q getNet] eq "NULL"} {
                lappend bad "chain $index stops at [$inst getName]"
                break
            }
            set net [$q getNet]
        }
        if {$ended eq ""} continue
        if {$ended ne "scan_out\[$index\]"} { lappend bad "chain $index ends at $ended" }
        set want [lindex $chain_clocks $index]
        if {[dict keys $domains] ne [list $want]} { lappend bad "chain $index is clocked by [join [dict keys $domains] {, }], not $want alone" }
        incr chains
        incr chained $length
    }
    if {$chained != $scan_flops} { lappend bad "$chained of $scan_flops scan flops are on the chains" }

    # A synchroniser's first stage feeds its second stage and nothing else,
    # so no chain may end on it or leave it for another flop.
    foreach inst [$block getInsts] {
        if {![is_flop [$inst getMaster]] || ![string match $sync_first_stage [$inst getName]]} continue
        set q [$inst findITerm Q]
        set sinks {}
        foreach load [driven_loads [$q getNet]] {
            if {[string match *dbBTerm* $load]} { lappend sinks "port [$load getName]" } else { lappend sinks [[$load getInst] getName] }
        }
        set sinks [lsort -unique $sinks]
        if {[llength $sinks] != 1 || [string match "port *" [lindex $sinks 0]]} {
            lappend bad "[$inst getName] feeds [join $sinks {, }]"
        }
    }
    result [expr {[llength $bad] ? "FAIL" : "PASS"}] scan_chains [expr {[llength $bad] ? [join $bad "; "] : "$chains chains, $scan_flops scan flops"}]

    # every scan flop and clock gate takes its test enable from scan_en
    set bad {}
    set port [$block findBTerm scan_en]
    set enabled {}
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend bad "scan_en is missing or unconnected"
    } else {
        foreach load [driven_loads [$port getNet]] {
            if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCE"} { dict set enabled [[$load getInst] getName] 1 }
        }
    }
    set gates 0
    set missing {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set gate [expr {[$master getName] eq $clock_gate_cell}]
        if {!$gate && ![is_scan_flop $master]} continue
        incr gates $gate
        if {![dict exists $enabled [$inst getName]]} { lappend missing [$inst getName] }
    }
    if {[llength $missing]} { lappend bad "[llength $missing] scan flops or clock gates not on scan_en: [join [lrange $missing 0 4] {, }]" }
    result [expr {[llength $bad] ? "FAIL" : "PASS"}] scan_enable [expr {[llength $bad] ? [join $bad "; "] : "$scan_flops scan flops and $gates clock gates on scan_en"}]
}

# SRAM read data loads on the placed block, against the macro's own limit.
# Each read is captured beside its pins, so the placement's estimate must
# already hold every data output within it.
if {[catch {
    source flow/lib/setup.tcl
    read_timing_views
    set_kit_rules
    set_layers
    read_constraints place
    estimate_parasitics -placement
} message]} { fatal "timing set-up: $message" }
set file [open [lindex $sram_lib 0]]
set text [read $file]
close $file
if {![regexp {bus\(dout1\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.]+)} $text -> limit_pf]} { fatal "no max_capacitance on dout1 in $sram_lib" }
set scene [sta::find_scene slow]
set over {}
set worst 0.0
set worst_pin ""
set loaded 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^dout[01]\[\d+\]$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set net [get_nets -quiet [[$iterm getNet] getName]]
        if {$net eq ""} { fatal "no timing net for [[$iterm getNet] getName]" }
        set load [expr {[$net capacitance $scene max] * 1e12}]
        incr loaded
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$load > $worst} { set worst $load; set worst_pin $name }
        if {$load > $limit_pf} { lappend over [format "%s %.1f fF" $name [expr {$load * 1000}]] }
    }
}
if {!$loaded} { fatal "no loaded SRAM data outputs found" }
set detail [format "%d data outputs, worst %.1f fF on %s, limit %.2f fF" $loaded [expr {$worst * 1000}] $worst_pin [expr {$limit_pf * 1000}]]
if {[llength $over]} { set detail "[llength $over] over: [join [lrange $over 0 4] {, }]; $detail" }
result [expr {[llength $over] ? "FAIL" : "PASS"}] sram_output_load $detail

puts [expr {$failures ? "CHECK_FLOORPLAN FAIL" : "CHECK_FLOORPLAN PASS"}]
exit [expr {$failures ? 1 : 0}]
