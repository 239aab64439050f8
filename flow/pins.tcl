source $::env(PROJECT_DIR)/flow/open_design.tcl
source $flow_dir/pin_table.tcl
open_stage 2_2_macros
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# BITS OF A ROW
proc row_terms {name} {
    set block [ord::get_db_block]
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus high low]} {
        set terms {}
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend terms [$block findBTerm "$bus\[$bit\]"]
        }
        return $terms
    }
    set single [$block findBTerm $name]
    if {$single ne "NULL"} {
        return [list $single]
    }
    set terms {}
    set bit 0
    while {[set term [$block findBTerm "$name\[$bit\]"]] ne "NULL"} {
        lappend terms $term
        incr bit
    }
    if {![llength $terms]} {
        error "pin table names $name, which is no port"
    }
    return $terms
}

# CENTRAL CHANNEL
# The mouth of the SRAM channel nearest the middle of the die, found from the placed macros.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [$inst getOrient]]
    }
}
set macro_boxes [lsort -real -index 0 $macro_boxes]
set channel_centre ""
foreach left [lrange $macro_boxes 0 end-1] right [lrange $macro_boxes 1 end] {
    if {[lindex $left 2] eq "R90" && [lindex $right 2] eq "MXR90"} {
        set centre [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
        if {$channel_centre eq "" || abs($centre - $die_width / 2.0) < abs($channel_centre - $die_width / 2.0)} {
            set channel_centre $centre
        }
    }
}

# EXPAND ROWS
# Each row becomes its bits with an offset along the edge.
set placed {}
set row_count [llength $pin_table]
set last_bit ""
for {set index 0} {$index < $row_count} {incr index 5} {
    lassign [lrange $pin_table $index [expr {$index + 4}]] name edge start pitch layer
    set terms [row_terms $name]
    if {$start eq "channel"} {
        set group_bits 0
        for {set later $index} {$later < $row_count} {incr later 5} {
            if {$later > $index && [lindex $pin_table [expr {$later + 2}]] ne "next"} {
                break
            }
            incr group_bits [llength [row_terms [lindex $pin_table $later]]]
        }
        set offset [expr {$channel_centre - ($group_bits - 1) * $pitch / 2.0}]
    } elseif {$start eq "next"} {
        set offset [expr {$last_bit + $pitch}]
    } else {
        set offset $start
    }
    foreach term $terms {
        lappend placed [list $term $edge $offset $layer]
        set last_bit $offset
        set offset [expr {$offset + $pitch}]
    }
}

# PLACE PINS
# Centres sit on the layer's routing tracks: 0.48 um across Metal2, 0.42 um across Metal3.
set pin_depth 1.0
set pin_width 0.24
foreach entry $placed {
    lassign $entry term edge offset layer
    set step [expr {$layer eq "Metal2" ? 0.48 : 0.42}]
    set along [snap $offset $step]
    switch $edge {
        west        { set location [list [expr {$pin_depth / 2}] $along] }
        east        { set location [list [expr {$die_width - $pin_depth / 2}] $along] }
        south       { set location [list $along [expr {$die_bottom + $pin_depth / 2}]] }
        north       { set location [list $along [expr {$die_height - $pin_depth / 2}]] }
        notch_floor { set location [list [snap [expr {$notch_x + $offset}] $step] [expr {$notch_y - $pin_depth / 2}]] }
        notch_side  { set location [list [expr {$notch_x - $pin_depth / 2}] [snap [expr {$notch_y + $offset}] $step]] }
        default     { error "unknown edge $edge" }
    }
    if {$edge in {west east notch_side}} {
        set size [list $pin_depth $pin_width]
    } else {
        set size [list $pin_width $pin_depth]
    }
    place_pin -pin_name [$term getName] -layer $layer -location $location -pin_size $size -placed_status
}

# UNPLACED PORTS
set missing {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE" || [$term getFirstPinPlacementStatus] eq "UNPLACED"} {
        lappend missing [$term getName]
    }
}
if {[llength $missing]} {
    error "ports missing from the pin table: $missing"
}
puts "placed [llength $placed] pins, hit pins centred on the channel at x = [format %.2f $channel_centre]"

save_stage 2_3_pins
