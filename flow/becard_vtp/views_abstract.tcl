# Reads an abstract into a dict: size {w h}, pins {name {use U shapes {{layer x0 y0 x1 y1} ...}}},
# obstructions {layer {{x0 y0 x1 y1} ...}}.
proc read_abstract {lef} {
    set file [open $lef]
    set lines [split [read $file] \n]
    close $file
    set abstract [dict create size {} pins {}]
    set obstructions {}
    set pin ""
    set in_obstruction 0
    set layer ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE { dict set abstract size [list [lindex $words 1] [lindex $words 3]] }
            PIN {
                set pin [lindex $words 1]
                dict set abstract pins $pin [dict create use "" shapes {}]
            }
            USE { if {$pin ne ""} { dict set abstract pins $pin use [lindex $words 1] } }
            OBS { set in_obstruction 1 }
            LAYER { set layer [lindex $words 1] }
            RECT {
                set box [lrange $words 1 4]
                if {$in_obstruction} {
                    dict lappend obstructions $layer $box
                } elseif {$pin ne ""} {
                    set shapes [dict get $abstract pins $pin shapes]
                    dict set abstract pins $pin shapes [linsert $shapes end [list $layer {*}$box]]
                }
            }
            END {
                if {[lindex $words 1] eq $pin} { set pin "" }
                if {[llength $words] == 1 && $in_obstruction && $layer ne ""} { set in_obstruction 0 }
            }
        }
    }
    dict set abstract obstructions $obstructions
    return $abstract
}

proc same_box {first second} {
    foreach a $first b $second {
        if {abs($a - $b) > 0.0015} { return 0 }
    }
    return 1
}

# Every way in which the abstract differs from the block: the outline, each
# signal pin's shapes and layer as placed, on the die edge, supplies on
# met5 only, met1 to met4 obstructed over the whole die and met5 free for
# the top's straps.
proc abstract_faults {lef block} {
    set abstract [read_abstract $lef]
    set faults {}
    set unit [[$block getDb] getTech]
    set per_um [expr {double([$unit getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set width [expr {([$die xMax] - [$die xMin]) / $per_um}]
    set height [expr {([$die yMax] - [$die yMin]) / $per_um}]
    if {![same_box [dict get $abstract size] [list $width $height]]} {
        lappend faults "size [dict get $abstract size], die $width x $height um"
    }

    set pins [dict get $abstract pins]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $pins $name]} {
            lappend faults "$name missing"
            continue
        }
        set shapes [dict get $pins $name shapes]
        dict unset pins $name
        if {![llength $shapes]} {
            lappend faults "$name has no shape"
            continue
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach shape $shapes {
                if {[lindex $shape 0] ne "met5"} { lappend faults "$name has a shape on [lindex $shape 0]" }
            }
            continue
        }
        set placed {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend placed [list [[$box getTechLayer] getName] \
                    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $per_um} }]]
            }
        }
        if {[llength $placed] != [llength $shapes]} {
            lappend faults "$name has [llength $shapes] shapes, [llength $placed] placed"
            continue
        }
        foreach shape [lsort $shapes] box [lsort $placed] {
            if {[lindex $shape 0] ne [lindex $box 0] || ![same_box [lrange $shape 1 end] [lrange $box 1 end]]} {
                lappend faults "$name at {$shape}, placed at {$box}"
            }
            lassign [lrange $shape 1 end] x0 y0 x1 y1
            if {!(abs($x0) < 0.0015 || abs($y0) < 0.0015 || abs($x1 - $width) < 0.0015 || abs($y1 - $height) < 0.0015)} {
                lappend faults "$name at {$shape} is off the die edge"
            }
        }
    }
    foreach name [dict keys $pins] { lappend faults "$name is no port of the block" }

    set obstructions [dict get $abstract obstructions]
    foreach layer {met1 met2 met3 met4} {
        set covered 0
        if {[dict exists $obstructions $layer]} {
            foreach box [dict get $obstructions $layer] {
                lassign $box x0 y0 x1 y1
                if {$x0 <= 0.0015 && $y0 <= 0.0015 && $x1 >= $width - 0.0015} { set covered 1 }
            }
        }
        if {!$covered} { lappend faults "$layer is not obstructed across the die" }
    }
    if {[dict exists $obstructions met5]} { lappend faults "met5 is obstructed" }
    return $faults
}
