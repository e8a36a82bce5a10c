# usage: BLOCK=becard_vtp OUT_DIR=build/becard_vtp KIT_DIR=build/kit ROUTED_DB=... SPEF_SLOW=... SIGNOFF_REPORT=...
#        openroad -exit -no_init scripts/correlation.tcl
# SPEF_SLOW is the extraction at the slow corner with maximum RC, and
# SIGNOFF_REPORT the report.json of the sign-off run that made it.
#
# A missed target that signoff/pending lists under correlation.NAME is
# reported as open and does not fail the run.

set failures 0

proc result {status name detail} {
    global failures
    if {$status eq "FAIL"} {
        set key correlation.$name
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
    puts "FAIL correlation: $message"
    puts "CORRELATION FAIL"
    exit 1
}

foreach variable {BLOCK OUT_DIR KIT_DIR ROUTED_DB SPEF_SLOW SIGNOFF_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fatal "$variable is not set" }
}
set grt_dir $::env(OUT_DIR)/reports
set cap_report $grt_dir/5_1_grt_wire_cap.txt
set length_report $grt_dir/5_1_grt_wire_length.csv
set slack_report $grt_dir/5_1_grt_slack.txt
# Each ECO pass writes the global route's estimate of the nets that it
# routes anew; a net takes its estimate from the last global route that
# laid it. The incremental global route does not lay again every net that
# it is given: a probe on run 26's routed database moved the drivers of 7
# nets by 4.6 um and removed their wires (3 of them with a load also
# disconnected and connected again); the 3 whose guides changed read 2.7 to
# 18.4 fF, and the 4 whose guides stayed as they were read zero. A zero in
# a pass's file therefore leaves the net's earlier estimate, and a net with
# no other estimate stays unmatched.
set eco_cap_reports [lmap pass {5_3_eco 5_4_eco 5_4b_eco} { string cat $grt_dir/ $pass _grt_wire_cap.txt }]
foreach path [list $::env(ROUTED_DB) $::env(SPEF_SLOW) $::env(SIGNOFF_REPORT) $cap_report $length_report $slack_report {*}$eco_cap_reports] {
    if {![file exists $path]} { fatal "no $path" }
}
if {[catch {source flow/lib/setup.tcl} message]} { fatal "flow set-up: $message" }

# the specification's correlation limits
set long_net_um 200.0
set cap_tolerance 0.10
set cap_fraction 0.90
set wns_tolerance_ns 0.4
set unmatched_fraction 0.01

# The database spells bus bits as a\[0\], the timer as a[0].
proc plain_name {name} {
    regsub -all {\\(.)} $name {\1}
}

proc file_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# global-route figures
set estimated {}
foreach line [split [string trim [file_text $cap_report]] \n] {
    if {![regexp {^(\S+) ([0-9.eE+-]+)$} $line -> name value] || ![string is double -strict $value]} {
        fatal "$cap_report: unparsed line '$line'"
    }
    dict set estimated $name $value
}
if {![dict size $estimated]} { fatal "$cap_report is empty" }
set eco_estimated {}
set not_laid {}
foreach path $eco_cap_reports {
    foreach line [split [string trim [file_text $path]] \n] {
        if {$line eq ""} continue
        if {![regexp {^(\S+) ([0-9.eE+-]+)$} $line -> name value] || ![string is double -strict $value]} {
            fatal "$path: unparsed line '$line'"
        }
        if {$value > 0.0 || ![dict exists $estimated $name]} {
            dict set estimated $name $value
            dict set eco_estimated $name 1
        } else {
            dict set not_laid $name 1
        }
    }
}
puts [format "%d nets take their estimate from an ECO pass's global route, %d keep an earlier one that the pass did not lay again" \
    [dict size $eco_estimated] [dict size $not_laid]]

set grt_length {}
foreach line [lrange [split [string trim [file_text $length_report]] \n] 1 end] {
    if {![regexp {^grt: (\S+) ([0-9.]+) \d+$} $line -> name value]} {
        fatal "$length_report: unparsed line '$line'"
    }
    dict set grt_length [plain_name $name] $value
}

set grt_slack {}
foreach line [split [string trim [file_text $slack_report]] \n] {
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> key value]} { fatal "$slack_report: unparsed line '$line'" }
    dict set grt_slack $key $value
}

# Sign-off names its figures by mode and corner, as the flow's SDC and the
# slow corner's Liberty file are named.
if {![regexp {_([a-z]+)\.sdc$} $flow_sdc -> mode]} { fatal "no mode in the name $flow_sdc" }
if {![regexp {__(.+)\.lib$} [dict get $corner_libs slow] -> slow_corner]} { fatal "no corner in the name [dict get $corner_libs slow]" }
set signoff_key setup_slack_${mode}_${slow_corner}_ns
set json [file_text $::env(SIGNOFF_REPORT)]
if {![regexp "\"$signoff_key\":\\s*(-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)" $json -> signoff_wns]} {
    fatal "$::env(SIGNOFF_REPORT) has no figure $signoff_key"
}

# routed database and its extraction
read_timing_views
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set length_file $grt_dir/correlation_route_length.csv
suppress_message GRT 240
report_wire_length -net * -detailed_route -file $length_file
set route_length {}
foreach line [lrange [split [string trim [file_text $length_file]] \n] 1 end] {
    if {![regexp {^drt: (\S+) ([0-9.]+) \d+$} $line -> name value]} {
        fatal "$length_file: unparsed line '$line'"
    }
    dict set route_length [plain_name $name] $value
}
if {![dict size $route_length]} { fatal "[$block getName] has no routed net" }

set file [open $::env(SPEF_SLOW)]
set head [read $file 4096]
close $file
if {![regexp -line {^\*DESIGN "([^"]+)"} $head -> spef_design]} { fatal "$::env(SPEF_SLOW) has no *DESIGN line" }
if {$spef_design ne [$block getName]} { fatal "$::env(SPEF_SLOW) is of $spef_design, the database of [$block getName]" }
tee -variable spef_log [list read_spef -corner slow $::env(SPEF_SLOW)]
set spef_only {}
set spef_other {}
foreach line [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $spef_log] {
    if {[regexp {net (\S+) not found} $line -> name]} {
        dict set spef_only $name 1
    } else {
        lappend spef_other $line
    }
}
set scene [sta::find_scene slow]

# nets longer than 200 um as routed, with the same wire capacitance at both
# stages (the pins' own capacitance is in neither figure)
set compared {}
set unmatched {}
set long_nets 0
foreach net [get_nets *] {
    set name [get_full_name $net]
    if {![dict exists $route_length $name]} continue
    if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND}} continue
    set length [dict get $route_length $name]
    if {$length <= $long_net_um} continue
    incr long_nets
    set extracted [expr {[$net wire_capacitance $scene max] * 1e12}]
    if {![dict exists $estimated $name]} {
        lappend unmatched "$name (not in the global-route report)"
    } elseif {$extracted <= 0.0} {
        lappend unmatched "$name (no extracted capacitance in the SPEF)"
    } elseif {[dict get $estimated $name] <= 0.0} {
        lappend unmatched "$name (no capacitance at global route)"
    } else {
        set deviation [expr {[dict get $estimated $name] / $extracted - 1.0}]
        set global_length [expr {[dict exists $grt_length $name] ? [dict get $grt_length $name] : "-"}]
        lappend compared [list $name $deviation $length $global_length [dict get $estimated $name] $extracted]
    }
}
if {$long_nets == 0} { fatal "no net of [$block getName] is routed longer than $long_net_um um" }

set within 0
set ratios {}
foreach item $compared {
    if {abs([lindex $item 1]) <= $cap_tolerance} { incr within }
    lappend ratios [expr {1.0 + [lindex $item 1]}]
}
set matched [llength $compared]
set fraction [expr {$matched ? double($within) / $matched : 0.0}]
set median [expr {$matched ? [lindex [lsort -real $ratios] [expr {$matched / 2}]] : 0.0}]

puts [format "%d nets over %.0f um as routed, %d compared; global route over extraction at the median %.3f" $long_nets $long_net_um $matched $median]
puts [format "%-60s %9s %9s %10s %10s %7s" net routed_um grt_um grt_fF spef_fF change]
foreach item [lrange [lsort -decreasing -index 1 -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} $compared] 0 9] {
    lassign $item name deviation length global_length grt spef
    puts [format "%-60s %9.1f %9s %10.2f %10.2f %+6.1f%%" $name $length $global_length [expr {$grt * 1e3}] [expr {$spef * 1e3}] [expr {100.0 * $deviation}]]
}

set detail [format "%.1f%% of %d nets over %.0f um within %.0f%% of extraction, at least %.0f%%" \
    [expr {100.0 * $fraction}] $matched $long_net_um [expr {100.0 * $cap_tolerance}] [expr {100.0 * $cap_fraction}]]
result [expr {$matched && $fraction >= $cap_fraction ? "PASS" : "FAIL"}] capacitance $detail

# long nets that could not be compared, SPEF nets that the database
# lacks, and anything else that the SPEF reader warned about
foreach name [dict keys $spef_only] { lappend unmatched "$name (in the SPEF, not in the database)" }
set missing [expr {[llength $unmatched] + [llength $spef_other]}]
foreach line [lrange [concat $unmatched $spef_other] 0 19] { puts "  unmatched $line" }
set detail [format "%d of %d long nets not compared, %d SPEF nets not in the database, %d other SPEF warnings, at most %.0f%% in all" \
    [expr {[llength $unmatched] - [dict size $spef_only]}] $long_nets [dict size $spef_only] [llength $spef_other] [expr {100.0 * $unmatched_fraction}]]
result [expr {$missing <= $unmatched_fraction * $long_nets ? "PASS" : "FAIL"}] unmatched $detail

if {![dict exists $grt_slack setup_slack_slow_ns]} { fatal "$slack_report has no setup_slack_slow_ns" }
set grt_wns [dict get $grt_slack setup_slack_slow_ns]
set difference [expr {abs($grt_wns - $signoff_wns)}]
set detail [format "global route %+.3f ns, sign-off %+.3f ns (%s, %s), %.3f ns apart, at most %.1f" \
    $grt_wns $signoff_wns $mode $slow_corner $difference $wns_tolerance_ns]
result [expr {$difference <= $wns_tolerance_ns ? "PASS" : "FAIL"}] wns $detail

puts [expr {$failures ? "CORRELATION FAIL" : "CORRELATION PASS"}]
exit [expr {$failures ? 1 : 0}]
