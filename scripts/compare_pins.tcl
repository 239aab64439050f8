set_thread_count $::env(THREADS)

# DATABASES
proc open_block {path} {
    if {![file exists $path]} {
        error "no database $path"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return [[$database getChip] getBlock]
}

set base [open_block $::env(CHECK_BASE)]
set reduced [open_block $::env(CHECK_REDUCED)]
set dbu [$base getDefUnits]
if {[$reduced getDefUnits] != $dbu} {
    error "the databases have [$base getDefUnits] and [$reduced getDefUnits] units per um"
}

# STRIP
if {[info exists ::env(CHECK_STRIP_UM)] && $::env(CHECK_STRIP_UM) ne ""} {
    set strip_um $::env(CHECK_STRIP_UM)
} else {
    source $::env(PROJECT_DIR)/flow/outline.tcl
    set strip_um $reduced_strip
}
set strip [expr {round($strip_um * $dbu)}]
if {abs($strip - $strip_um * $dbu) > 1e-6} {
    error "strip of $strip_um um is not on the $dbu per um grid"
}

# PIN SHAPES
# Every signal port's shapes as {layer xMin yMin xMax yMax}, in database units.
proc port_shapes {block} {
    set shapes [dict create]
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$term getName] $boxes
    }
    return $shapes
}

set base_shapes [port_shapes $base]
set reduced_shapes [port_shapes $reduced]

# COMPARISON
# The edge is read from the base: a pin on the die's bounding box is on that side, any other is on the notch.
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

set die [$base getDieArea]
set rows {}
set failures 0
set south_base {}
set south_reduced {}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $base_shapes] [dict keys $reduced_shapes]]]] {
    set before [expr {[dict exists $base_shapes $name] ? [dict get $base_shapes $name] : {}}]
    set after [expr {[dict exists $reduced_shapes $name] ? [dict get $reduced_shapes $name] : {}}]
    if {![llength $before] || ![llength $after]} {
        lappend rows [list $name - - - - - - - - [expr {[llength $before] ? "FAIL no pin in reduced" : "FAIL no pin in base"}]]
        incr failures
        continue
    }
    lassign [lindex $before 0] layer x0 y0 x1 y1
    if {$x0 == [$die xMin]} {
        set edge west
    } elseif {$x1 == [$die xMax]} {
        set edge east
    } elseif {$y0 == [$die yMin]} {
        set edge south
    } elseif {$y1 == [$die yMax]} {
        set edge north
    } else {
        set edge notch
    }

    # South pins move north by the strip, every other pin stays where it is.
    set shift [expr {$edge eq "south" ? $strip : 0}]
    set expected {}
    foreach box $before {
        lassign $box box_layer bx0 by0 bx1 by1
        lappend expected [list $box_layer $bx0 [expr {$by0 + $shift}] $bx1 [expr {$by1 + $shift}]]
    }
    lassign [lindex $after 0] reduced_layer rx0 ry0 rx1 ry1
    set base_x [expr {($x0 + $x1) / 2}]
    set base_y [expr {($y0 + $y1) / 2}]
    set reduced_x [expr {($rx0 + $rx1) / 2}]
    set reduced_y [expr {($ry0 + $ry1) / 2}]
    if {$expected eq $after} {
        set result ok
    } elseif {$reduced_layer ne $layer} {
        set result "FAIL layer $reduced_layer"
    } elseif {[llength $expected] != [llength $after]} {
        set result "FAIL [llength $after] shapes against [llength $before]"
    } else {
        set result [format "FAIL %s um off" [um [expr {hypot($rx0 - [lindex $expected 0 1], $ry0 - [lindex $expected 0 2])}]]]
    }
    if {$result ne "ok"} {
        incr failures
    }
    if {$edge eq "south"} {
        lappend south_base [list $name $base_x]
        lappend south_reduced [list $name $reduced_x]
    }
    set layers [expr {$reduced_layer eq $layer ? $layer : "$layer/$reduced_layer"}]
    lappend rows [list $name $layers $edge [um $base_x] [um $base_y] [um $reduced_x] [um $reduced_y] \
        [um [expr {$reduced_x - $base_x}]] [um [expr {$reduced_y - $base_y}]] $result]
}

# SOUTH ORDER
set order_base {}
foreach entry [lsort -integer -index 1 $south_base] {
    lappend order_base [lindex $entry 0]
}
set order_reduced {}
foreach entry [lsort -integer -index 1 $south_reduced] {
    lappend order_reduced [lindex $entry 0]
}
if {$order_base eq $order_reduced} {
    set order_result "south pins in the same order ([llength $order_base] pins)"
} else {
    set order_result "FAIL south pins change their order"
    incr failures
}

# TABLE
# Supply ports are TopMetal1 straps over the area, not edge pins, and are listed without a rule.
set lines {}
lappend lines "base $::env(CHECK_BASE)"
lappend lines "reduced $::env(CHECK_REDUCED)"
foreach {label block} [list base $base reduced $reduced] {
    set box [$block getDieArea]
    lappend lines [format "%s die (%s, %s) to (%s, %s) um" $label [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lappend lines "south strip [um $strip] um"
lappend lines ""
set format "%-16s %-13s %-6s %10s %10s %10s %10s %9s %9s  %s"
lappend lines [format $format port layer edge "base x" "base y" "reduced x" "reduced y" dx dy result]
foreach row $rows {
    lappend lines [format $format {*}$row]
}
foreach supply {VDD VSS} {
    set counts {}
    foreach block [list $base $reduced] {
        set net [$block findNet $supply]
        set count 0
        if {$net ne "NULL"} {
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                        incr count
                    }
                }
            }
        }
        lappend counts $count
    }
    lappend lines [format $format $supply TopMetal1 area - - - - - - \
        "supply, [lindex $counts 0] and [lindex $counts 1] straps, not compared"]
}
lappend lines ""
lappend lines $order_result
if {$failures} {
    lappend lines "$failures differences"
} else {
    lappend lines "every west, north, notch and east pin is unchanged, and every south pin moved north by [um $strip] um"
}
set table [join $lines \n]
puts $table
if {[info exists ::env(CHECK_TABLE)] && $::env(CHECK_TABLE) ne ""} {
    set output [open $::env(CHECK_TABLE) w]
    puts $output $table
    close $output
}

if {$failures} {
    error "pin comparison failed: $failures differences"
}
puts "pin comparison passes"
