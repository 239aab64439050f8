# GUIDES IN AN INCREMENTAL ROUTE
# The same handling as in the timing rounds of flow/7_eco.tcl, which stays as release 1.0 signed it off. In the
# reduced outline the incremental route writes every net's guides again on gcells counted from y = 0, 6.66 um below
# the global-route stage's grid (DRT-0218 on untouched nets). Unchanged nets get their kept guides back, changed
# nets' guides move back onto the grid, and a changed net whose guides do not join its pins gets box guides.
proc grid_lines {pattern die_min die_max} {
    lassign $pattern origin count step
    return [list $origin $step $die_min $die_max]
}
proc on_grid {value lines} {
    lassign $lines origin step die_min die_max
    return [expr {$value == $die_min || $value == $die_max || ($value - $origin) % $step == 0}]
}
proc guides_off_grid {net} {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {![on_grid [$box xMin] $::grid_x] || ![on_grid [$box xMax] $::grid_x]
            || ![on_grid [$box yMin] $::grid_y] || ![on_grid [$box yMax] $::grid_y]} {
            return 1
        }
    }
    return 0
}

proc keep_guides {block} {
    set gcell_grid [$block getGCellGrid]
    if {$gcell_grid eq "NULL"} {
        error "the database holds no gcell grid"
    }
    set die [$block getDieArea]
    set ::grid_x [grid_lines [$gcell_grid getGridPatternX 0] [$die xMin] [$die xMax]]
    set ::grid_y [grid_lines [$gcell_grid getGridPatternY 0] [$die yMin] [$die yMax]]
    set ::kept_guides [dict create]
    set ::off_grid_before {}
    foreach net [$block getNets] {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        if {[llength $guides]} {
            dict set ::kept_guides [$net getName] $guides
            if {[guides_off_grid $net]} {
                lappend ::off_grid_before [$net getName]
            }
        }
    }
    puts "guides kept for [dict size $::kept_guides] nets, [llength $::off_grid_before] of them off the gcell grid"
}

proc set_guides {net guides} {
    $net clearGuides
    foreach kept $guides {
        lassign $kept layer via_layer x0 y0 x1 y1 congested connected jumper
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsConnectedToTerm $connected
        $guide setIsJumper $jumper
    }
}

proc restore_guides {block changed} {
    set restored 0
    foreach net [$block getNets] {
        if {![guides_off_grid $net] || [lsearch -exact $changed $net] >= 0} continue
        if {![dict exists $::kept_guides [$net getName]]} {
            error "net [$net getName] has guides off the gcell grid and none kept"
        }
        set_guides $net [dict get $::kept_guides [$net getName]]
        incr restored
    }
    lassign $::grid_x origin_x step_x die_x0 die_x1
    lassign $::grid_y origin_y step_y die_y0 die_y1
    set shift_x [expr {$origin_x % $step_x}]
    set shift_y [expr {$origin_y % $step_y}]
    set moved 0
    foreach net $changed {
        if {![guides_off_grid $net]} continue
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set x0 [expr {max($die_x0, [$box xMin] + $shift_x)}]
            set y0 [expr {max($die_y0, [$box yMin] + $shift_y)}]
            set x1 [expr {[$box xMax] + $shift_x}]
            set y1 [expr {[$box yMax] + $shift_y}]
            set x1 [expr {$die_x1 - $x1 < $step_x ? $die_x1 : $x1}]
            set y1 [expr {$die_y1 - $y1 < $step_y ? $die_y1 : $y1}]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] $x0 $y0 $x1 $y1 \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        set_guides $net $guides
        incr moved
    }
    set off_grid_after {}
    foreach net [$block getNets] {
        if {[guides_off_grid $net] && [lsearch -exact $::off_grid_before [$net getName]] < 0} {
            lappend off_grid_after [$net getName]
        }
    }
    if {[llength $off_grid_after]} {
        error "guides off the gcell grid on [lrange $off_grid_after 0 9]"
    }
    set boxed {}
    foreach net [lsort -unique $changed] {
        if {![guides_join_pins $net]} {
            box_guides $net
            lappend boxed [$net getName]
        }
    }
    foreach name $boxed {
        if {![guides_join_pins [$block findNet $name]]} {
            error "box guides of $name do not join its pins"
        }
    }
    puts "guides put back on $restored unchanged nets, moved onto the grid on $moved changed nets; changed nets given\
        box guides: [llength $boxed] [lrange $boxed 0 9]"
}

proc touching {a b} {
    return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}
proc overlapping {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}
proc find_root {parents index} {
    upvar $parents parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}
proc guides_join_pins {net} {
    set boxes {}
    set levels {}
    foreach guide [$net getGuides] {
        lappend boxes [$guide getBox]
        lappend levels [[$guide getLayer] getRoutingLevel]
    }
    set pins [concat [lmap iterm [$net getITerms] {$iterm getBBox}] \
        [lmap bterm [$net getBTerms] {[lindex [$bterm getBPins] 0] getBBox}]]
    if {[llength $pins] < 2} {
        return 1
    }
    set count [llength $boxes]
    if {!$count} {
        return 0
    }
    for {set i 0} {$i < $count + [llength $pins]} {incr i} {
        set parent($i) $i
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set a [lindex $boxes $i]
            set b [lindex $boxes $j]
            set step [expr {abs([lindex $levels $i] - [lindex $levels $j])}]
            if {($step == 0 && [touching $a $b]) || ($step == 1 && [overlapping $a $b])} {
                set parent([find_root parent $i]) [find_root parent $j]
            }
        }
    }
    for {set p 0} {$p < [llength $pins]} {incr p} {
        set joined 0
        for {set i 0} {$i < $count} {incr i} {
            if {[touching [lindex $pins $p] [lindex $boxes $i]]} {
                set parent([find_root parent [expr {$count + $p}]]) [find_root parent $i]
                set joined 1
            }
        }
        if {!$joined} {
            return 0
        }
    }
    set root [find_root parent $count]
    for {set p 1} {$p < [llength $pins]} {incr p} {
        if {[find_root parent [expr {$count + $p}]] != $root} {
            return 0
        }
    }
    return 1
}
proc box_guides {net} {
    lassign $::grid_x origin_x step_x die_x0 die_x1
    lassign $::grid_y origin_y step_y die_y0 die_y1
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach pin [concat [lmap iterm [$net getITerms] {$iterm getBBox}] \
        [lmap bterm [$net getBTerms] {[lindex [$bterm getBPins] 0] getBBox}]] {
        set x0 [expr {min($x0, [$pin xMin])}]
        set y0 [expr {min($y0, [$pin yMin])}]
        set x1 [expr {max($x1, [$pin xMax])}]
        set y1 [expr {max($y1, [$pin yMax])}]
    }
    set x0 [expr {max($die_x0, $origin_x + (int($x0) - $origin_x) / $step_x * $step_x)}]
    set y0 [expr {max($die_y0, $origin_y + (int($y0) - $origin_y) / $step_y * $step_y)}]
    set x1 [expr {$origin_x + ((int($x1) - $origin_x) / $step_x + 1) * $step_x}]
    set y1 [expr {$origin_y + ((int($y1) - $origin_y) / $step_y + 1) * $step_y}]
    set x1 [expr {$die_x1 - $x1 < $step_x ? $die_x1 : $x1}]
    set y1 [expr {$die_y1 - $y1 < $step_y ? $die_y1 : $y1}]
    $net clearGuides
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
}
