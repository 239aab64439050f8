set_thread_count $::env(THREADS)
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set fault $::env(FAULT)

proc move_pin {term dx dy} {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set corners [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            odb::dbBox_destroy $box
            odb::dbBox_create $pin $layer {*}$corners
        }
    }
}

# PLANT ONE FAULT
switch $fault {
    south_raised {
        # every south pin rises by the reduced outline's strip, which is no fault
        source $::env(PROJECT_DIR)/flow/outline.tcl
        set strip [expr {round($reduced_strip * $dbu)}]
        set raised 0
        foreach term [$block getBTerms] {
            set pins [$term getBPins]
            if {[$term getSigType] in {POWER GROUND} || ![llength $pins]} continue
            if {[[lindex [[lindex $pins 0] getBoxes] 0] yMin] == [[$block getDieArea] yMin]} {
                move_pin $term 0 $strip
                incr raised
            }
        }
        puts "raised $raised south pins by $reduced_strip um"
    }
    west_moved {
        # near_valid moves north by one track of its layer
        set term [$block findBTerm near_valid]
        set layer [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer]
        set track [lindex [[$block findTrackGrid $layer] getGridPatternY 0] 2]
        move_pin $term 0 $track
        puts "moved near_valid north by [expr {$track / double($dbu)}] um on [$layer getName]"
    }
    default {
        error "unknown fault $fault"
    }
}

file mkdir [file dirname $::env(FAULT_OUTPUT)]
write_db $::env(FAULT_OUTPUT)
