# usage: BLOCK=becard_vtp OUT_DIR=build/becard_vtp SIGNOFF_REPORT=... tclsh scripts/stage_margins.tcl
#
# A stage whose WNS is missed and that signoff/pending lists under
# stage_margins.NAME is reported as open and does not fail the run. A
# missing report or line, or a margin other than the stage's, always fails.

set failures 0

proc result {status name detail} {
    global failures
    if {$status eq "FAIL"} {
        set key stage_margins.$name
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

proc broken {name detail} {
    global failures
    incr failures
    puts "FAIL $name: $detail"
}

proc fatal {message} {
    puts "FAIL stage_margins: $message"
    puts "STAGE_MARGINS FAIL"
    exit 1
}

foreach variable {BLOCK OUT_DIR SIGNOFF_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { fatal "$variable is not set" }
}
set config flow/$::env(BLOCK)/config.tcl
if {![file exists $config]} { fatal "no $config" }
source $config
set report_dir $::env(OUT_DIR)/reports

proc figure {text pattern} {
    if {[regexp -line "^$pattern (-?\[0-9.\]+)\\s*\$" $text -> value] && [string is double -strict $value]} {
        return $value
    }
    return ""
}

# stage report, flow stage whose margin applies, label
set stages {
    3_place   place "placement"
    4_cts     cts   "clock tree"
    5_1_grt   route "global route"
    5_4b_eco  route "detailed route and ECO"
}
set names {3_place place 4_cts cts 5_1_grt grt 5_4b_eco route}

set rows {}
foreach {report stage label} $stages {
    set name [dict get $names $report]
    set path $report_dir/$report.rpt
    if {![file exists $path]} {
        broken $name "no report $path"
        continue
    }
    set file [open $path]
    set text [read $file]
    close $file

    set margin [dict get $stage_setup_margin $stage]
    set expected [expr {$setup_uncertainty + $margin}]
    if {![regexp {^setup_uncertainty_ns (-?[0-9.eE+-]+)\n} $text -> uncertainty] || ![string is double -strict $uncertainty]} {
        broken $name "$path does not start with a setup_uncertainty_ns line"
        continue
    }
    set values {}
    foreach {key pattern} {wns {worst slack max} tns {tns max} hold {worst slack min}} {
        dict set values $key [figure $text $pattern]
    }
    set missing [dict keys [dict filter $values value ""]]
    if {[llength $missing]} {
        broken $name "$path lacks [join $missing {, }]"
        continue
    }

    # The uncertainty that the timer applied, as the setup paths in the same
    # report show it, must be the one that the report states.
    set applied [lsort -unique [lmap {line value} [regexp -all -inline -line {^\s+-?([0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $text] {format %.3f $value}]]
    if {![llength $applied]} {
        broken $name "$path has no setup path with its clock uncertainty"
        continue
    }
    if {abs($uncertainty - $expected) > 0.0005 || [llength $applied] != 1 || abs([lindex $applied 0] - $expected) > 0.0005} {
        broken $name [format "uncertainty %.3f ns stated, %s ns on its paths, expected %.3f (%.3f + %.1f margin at %s)" \
            $uncertainty [join $applied ", "] $expected $setup_uncertainty $margin $stage]
        continue
    }

    lappend rows [list $label $margin $uncertainty [dict get $values wns] [dict get $values tns] [dict get $values hold]]
    set detail [format "WNS %s ns with %.3f ns setup uncertainty (%.1f ns margin)" [dict get $values wns] $uncertainty $margin]
    result [expr {[dict get $values wns] >= 0.0 ? "PASS" : "FAIL"}] $name $detail
}

# sign-off, after routing and without margin, over every mode and corner
if {![file exists $::env(SIGNOFF_REPORT)]} {
    broken signoff "no sign-off report $::env(SIGNOFF_REPORT)"
} else {
    set file [open $::env(SIGNOFF_REPORT)]
    set json [read $file]
    close $file
    set values {}
    foreach key {setup_slack_ns hold_slack_ns} {
        if {[regexp "\"$key\":\\s*(-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)" $json -> value]} { dict set values $key $value }
    }
    if {[dict size $values] != 2} {
        broken signoff "$::env(SIGNOFF_REPORT) lacks setup_slack_ns or hold_slack_ns"
    } else {
        set wns [dict get $values setup_slack_ns]
        lappend rows [list sign-off 0.0 $setup_uncertainty $wns - [dict get $values hold_slack_ns]]
        result [expr {$wns >= 0.0 ? "PASS" : "FAIL"}] signoff [format "WNS %s ns over every mode and corner, with the SDC's %.3f ns" $wns $setup_uncertainty]
    }
}

puts ""
puts [format "%-16s %7s %12s %8s %8s %8s" stage margin uncertainty WNS TNS hold]
foreach row $rows {
    lassign $row label margin uncertainty wns tns hold
    puts [format "%-16s %7.3f %12.3f %8s %8s %8s" $label $margin $uncertainty $wns $tns $hold]
}
puts ""

puts [expr {$failures ? "STAGE_MARGINS FAIL" : "STAGE_MARGINS PASS"}]
exit [expr {$failures ? 1 : 0}]
