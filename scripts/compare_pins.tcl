set_thread_count $::env(THREADS)

# VIEWS
# Each outline is given as its routed database or as its LEF abstract. Both give every signal port's shapes as
# {layer xMin yMin xMax yMax} in database units, the die box, and the number of TopMetal1 supply shapes.
proc port_shapes {terms} {
    set shapes [dict create]
    foreach term $terms {
        if {[$term getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach pin [expr {[string match *dbBTerm* $term] ? [$term getBPins] : [$term getMPins]}] {
            foreach box [expr {[string match *dbBPin* $pin] ? [$pin getBoxes] : [$pin getGeometry]}] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$term getName] $boxes
    }
    return $shapes
}

proc open_view {path} {
    if {![file exists $path]} {
        error "no view $path"
    }
    set database [odb::dbDatabase_create]
    if {[file extension $path] eq ".lef"} {
        odb::read_lef $database $::env(TECH_LEF)
        set library [odb::read_lef $database $path]
        set master [$library findMaster codling_bhd]
        if {$master eq "NULL"} {
            error "$path has no macro codling_bhd"
        }
        set terms [$master getMTerms]
        lassign [$master getOrigin] x y
        set die [list [expr {-$x}] [expr {-$y}] [expr {[$master getWidth] - $x}] [expr {[$master getHeight] - $y}]]
        set dbu [[$database getTech] getDbUnitsPerMicron]
        set supplies {}
        foreach supply {VDD VSS} {
            set count 0
            set term [$master findMTerm $supply]
            if {$term ne "NULL"} {
                foreach pin [$term getMPins] {
                    foreach box [$pin getGeometry] {
                        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
                            incr count
                        }
                    }
                }
            }
            lappend supplies $count
        }
    } else {
        odb::read_db $database $path
        set block [[$database getChip] getBlock]
        set terms [$block getBTerms]
        set box [$block getDieArea]
        set die [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set dbu [$block getDefUnits]
        set supplies {}
        foreach supply {VDD VSS} {
            set count 0
            set net [$block findNet $supply]
            if {$net ne "NULL"} {
                foreach wire [$net getSWires] {
                    foreach box [$wire getWires] {
                        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                            incr count
                        }
                    }
                }
            }
            lappend supplies $count
        }
    }
    return [list $dbu $die [port_shapes $terms] $supplies]
}

lassign [open_view $::env(CHECK_BASE)] dbu base_die base_shapes base_supplies
lassign [open_view $::env(CHECK_REDUCED)] reduced_dbu reduced_die reduced_shapes reduced_supplies
if {$reduced_dbu != $dbu} {
    error "the views have $dbu and $reduced_dbu units per um"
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

# COMPARISON
# The edge is read from the base: a pin on the die's bounding box is on that side, any other is on the notch.
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

lassign $base_die die_x0 die_y0 die_x1 die_y1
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
    if {$x0 == $die_x0} {
        set edge west
    } elseif {$x1 == $die_x1} {
        set edge east
    } elseif {$y0 == $die_y0} {
        set edge south
    } elseif {$y1 == $die_y1} {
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
foreach label {base reduced} {
    lassign [set ${label}_die] x0 y0 x1 y1
    lappend lines [format "%s die (%s, %s) to (%s, %s) um" $label [um $x0] [um $y0] [um $x1] [um $y1]]
}
lappend lines "south strip [um $strip] um"
lappend lines ""
set format "%-16s %-13s %-6s %10s %10s %10s %10s %9s %9s  %s"
lappend lines [format $format port layer edge "base x" "base y" "reduced x" "reduced y" dx dy result]
foreach row $rows {
    lappend lines [format $format {*}$row]
}
foreach supply {VDD VSS} base_count $base_supplies reduced_count $reduced_supplies {
    lappend lines [format $format $supply TopMetal1 area - - - - - - \
        "supply, $base_count and $reduced_count straps, not compared"]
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
