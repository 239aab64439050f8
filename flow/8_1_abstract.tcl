set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE BANDS
# The die polygon as horizontal bands, one rectangle each: the full width below the notch and the part west of it.
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [list [$point getX] [$point getY]]
}
set edges {}
set heights {}
foreach from $outline to [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $from x0 y0
    lassign $to x1 y1
    lappend heights $y0
    if {$x0 == $x1 && $y0 != $y1} {
        lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
}
set heights [lsort -integer -unique $heights]
set bands {}
foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach edge $edges {
        lassign $edge x low high
        if {$low < $middle && $middle < $high} {
            lappend crossings $x
        }
    }
    foreach {left right} [lsort -integer $crossings] {
        lappend bands [list $left $bottom $right $top]
    }
}
puts "die outline [llength $outline] points, [llength $bands] bands"

# ABSTRACT
set raw_lef $::env(OBJECTS_DIR)/codling_bhd_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# OBSTRUCTIONS BY BAND
# write_abstract_lef covers the bounding box on every occupied layer, and counts the floorplan's own obstructions in
# the notch, which lie on every layer. The chip's trigger formatter sits in the notch and TopMetal2 belongs to the
# chip, so the routing layers up to TopMetal1 are covered by the outline's bands only, and the OVERLAP layer gives
# the chip's placer the same outline.
proc band_rects {bands dbu} {
    set text ""
    foreach band $bands {
        set corners {}
        foreach value $band {
            lappend corners [format %.3f [expr {$value / double($dbu)}]]
        }
        append text "      RECT  [join $corners " "] ;\n"
    }
    return $text
}

set source [open $raw_lef]
set lines [split [string trimright [read $source] \n] \n]
close $source
set lef ""
set section before
set layers {}
set die [$block getDieArea]
set die_x [format %.3f [expr {[$die xMin] / double($dbu)}]]
set die_y [format %.3f [expr {[$die yMin] / double($dbu)}]]
set die_width [format %.3f [expr {[$die dx] / double($dbu)}]]
set die_height [format %.3f [expr {[$die dy] / double($dbu)}]]
foreach line $lines {
    switch $section {
        before {
            if {$line eq "  OBS"} {
                set section obstructions
            } elseif {[regexp {^  FOREIGN (\S+) } $line -> cell]} {
                # The reduced die starts 64.26 um up in the base frame, and the writer counts the size from 0,0.
                # ORIGIN and FOREIGN move the macro's own origin to the die's southwest corner.
                append lef "  FOREIGN $cell [format %.3f [expr {0.0 - $die_x}]] [format %.3f [expr {0.0 - $die_y}]] ;\n"
                append lef "  ORIGIN [format %.3f [expr {0.0 - $die_x}]] [format %.3f [expr {0.0 - $die_y}]] ;\n"
            } elseif {[regexp {^  SIZE } $line]} {
                append lef "  SIZE $die_width BY $die_height ;\n"
            } else {
                append lef $line \n
            }
        }
        obstructions {
            if {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
                set tech_layer [[ord::get_db_tech] findLayer $layer]
                if {[$tech_layer getType] eq "ROUTING" && $layer ne "TopMetal2"} {
                    lappend layers $layer
                }
            } elseif {$line eq "  END"} {
                set section after
                append lef "  OBS\n"
                foreach layer $layers {
                    append lef "    LAYER $layer ;\n" [band_rects $bands $dbu]
                }
                append lef "    LAYER OVERLAP ;\n" [band_rects $bands $dbu] "  END\n"
            } elseif {![regexp {^\s+RECT\s} $line]} {
                error "unexpected line in the abstract's obstructions: $line"
            }
        }
        after {
            append lef $line \n
        }
    }
}
if {$section ne "after" || ![llength $layers]} {
    error "$raw_lef has no obstructions"
}
if {[string match "*LAYER TopMetal2 ;*" $lef]} {
    error "a pin of the abstract is on TopMetal2, which belongs to the chip"
}
set output [open $handoff_dir/codling_bhd.lef w]
puts -nonewline $output $lef
close $output
puts "codling_bhd.lef: obstructions on [join $layers {, }]"

# NETLIST
# Fill cells carry no logic, and the supplies are left to the chip's own netlist.
write_verilog -remove_cells $::env(FILL_CELLS) $handoff_dir/codling_bhd.v
