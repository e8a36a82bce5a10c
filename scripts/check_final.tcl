# usage: BLOCK=becard_vtp OUT_DIR=build/becard_vtp KIT_DIR=build/kit SPEF_SLOW=... SPEF_FAST=...
#        openroad -exit -no_init scripts/check_final.tcl
# FINAL_DB names another database than the block's 6_final.odb. The SPEF
# files are its extraction at the slow corner with maximum RC and at the
# fast corner with minimum RC.
#
# A missed target that signoff/pending lists under check_final.NAME is
# reported as open and does not fail the run.

set failures 0

proc result {status name detail} {
    global failures
    if {$status eq "FAIL"} {
        set key check_final.$name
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
    puts "$status $name: $detail"
}

proc fatal {message} {
    puts "FAIL check_final: $message"
    puts "CHECK_FINAL FAIL"
    exit 1
}

foreach variable {BLOCK OUT_DIR KIT_DIR SPEF_SLOW SPEF_FAST} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fatal "$variable is not set" }
}
set final_db $::env(OUT_DIR)/6_final.odb
if {[info exists ::env(FINAL_DB)]} { set final_db $::env(FINAL_DB) }
set spef_files [list slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)]
foreach path [list $final_db {*}[dict values $spef_files]] {
    if {![file exists $path]} { fatal "no $path" }
}
if {[catch {source flow/lib/setup.tcl} message]} { fatal "flow set-up: $message" }

# the specification's clock-tree budget, at the slow and the fast corner
set skew_budget_ns 0.25
set insertion_budget_ns 2.0

read_timing_views
read_db $final_db
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != 1000} { fatal "unexpected database units" }

proc um {value} { return [expr {$value / 1000.0}] }

# cell area as the floorplan check counts it: standard cells without taps
# or fill, each flop at the area of its scan twin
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

# utilisation, a figure at this stage: the starting 46% is held at the
# floorplan by the floorplan check
set cells [cell_area $block]
set placeable [placeable_area $block]
if {$cells <= 0.0 || $placeable <= 0.0} { fatal [format "cell area %.0f um2 over a placeable core of %.0f um2" $cells $placeable] }
result PASS utilisation [format "%.1f%% of the placeable core (%.0f of %.0f um2), against %.0f%% planned at the floorplan" \
    [expr {100.0 * $cells / $placeable}] $cells $placeable [expr {100.0 * $utilisation}]]

# outline, wider east-west
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
set detail [format "die %.2f x %.2f um, %.3f:1 east-west, target %.1f:1" [um [$die dx]] [um [$die dy]] $ratio $aspect]
result [expr {abs($ratio - $aspect) <= 0.01 ? "PASS" : "FAIL"}] outline $detail

# clocks propagated through the built tree, with the extracted wires
set ::clock_tree_built 1
if {[catch {read_constraints route} message]} { fatal $message }
set_propagated_clock [all_clocks]
dict for {corner path} $spef_files {
    set file [open $path]
    set head [read $file 4096]
    close $file
    if {![regexp -line {^\*DESIGN "([^"]+)"} $head -> design]} { fatal "$path has no *DESIGN line" }
    if {$design ne [$block getName]} { fatal "$path is of $design, the database of [$block getName]" }
    tee -variable log [list read_spef -corner $corner $path]
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $log]
    if {[llength $warnings]} { fatal "$path: [llength $warnings] warnings, the first: [lindex $warnings 0]" }
}
sta::worst_slack_cmd max

# Late arrival of the rising edge at each clock pin, from the timer's paths,
# which name their corner and clock. The SDC's 5% derate is in them.
proc arrivals {pin clock} {
    set found {}
    foreach vertex [$pin vertices] {
        set iterator [$vertex path_iterator rise max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {![regexp {^\S+ (\S+) \^max (\S+) \^ \(clock prop\)} [$path tag] -> scene path_clock]} continue
            if {$path_clock ne $clock} continue
            set time [expr {[$path arrival] * 1e9}]
            if {![dict exists $found $scene] || $time > [dict get $found $scene]} { dict set found $scene $time }
        }
        $iterator finish
    }
    return $found
}

puts [format "%-10s %-6s %7s %17s %6s %17s %8s %10s" clock corner registers "arrival ns" SRAM "arrival ns" spread insertion]
foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set sinks {}
    set unreached {}
    foreach pin [all_registers -edge_triggered -clock $name -clock_pins] {
        set kind [expr {[get_property [$pin instance] ref_name] eq $sram_master ? "sram" : "register"}]
        set found [arrivals $pin $name]
        foreach corner [dict keys $spef_files] {
            if {![dict exists $found $corner]} {
                lappend unreached "[get_full_name $pin] at $corner"
                continue
            }
            dict lappend sinks $corner $kind [dict get $found $corner]
        }
    }
    if {![dict size $sinks]} { fatal "no register of $name has a propagated arrival" }
    if {[llength $unreached]} { fatal "[llength $unreached] clock pins of $name without a propagated arrival, the first: [lindex $unreached 0]" }

    set skew {}
    set insertion {}
    set worst_skew 0.0
    set worst_insertion 0.0
    foreach corner [dict keys $spef_files] {
        set all {}
        set columns {}
        foreach kind {register sram} {
            set times [lsort -real [lmap {k time} [dict get $sinks $corner] {if {$k ne $kind} continue; set time}]]
            lappend all {*}$times
            if {[llength $times]} {
                lappend columns [llength $times] [format "%7.3f to %6.3f" [lindex $times 0] [lindex $times end]]
            } else {
                lappend columns 0 -
            }
        }
        set all [lsort -real $all]
        set spread [expr {[lindex $all end] - [lindex $all 0]}]
        set latest [lindex $all end]
        puts [format "%-10s %-6s %7d %17s %6d %17s %8.3f %10.3f" $name $corner {*}$columns $spread $latest]
        lappend skew [format "%.3f ns at %s" $spread $corner]
        lappend insertion [format "%.3f ns at %s" $latest $corner]
        set worst_skew [expr {max($worst_skew, $spread)}]
        set worst_insertion [expr {max($worst_insertion, $latest)}]
    }
    result [expr {$worst_skew <= $skew_budget_ns ? "PASS" : "FAIL"}] skew_$name \
        "arrival spread at the registers and SRAM clock pins [join $skew {, }], at most $skew_budget_ns"
    result [expr {$worst_insertion <= $insertion_budget_ns ? "PASS" : "FAIL"}] insertion_$name \
        "latest arrival [join $insertion {, }], at most $insertion_budget_ns"
}

puts [expr {$failures ? "CHECK_FINAL FAIL" : "CHECK_FINAL PASS"}]
exit [expr {$failures ? 1 : 0}]
