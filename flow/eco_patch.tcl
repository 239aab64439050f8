source $::env(PROJECT_DIR)/flow/open_design.tcl
source $flow_dir/backend_report.tcl
source $flow_dir/eco_guides.tcl
set ::clock_tree_built 1
open_stage 6_final
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# STARTING STATE
# The folder holds a copy of release 1.0's final views. Every cell's master, place and nets are kept, so that the
# counts below show what the patch touched.
proc connections {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend found [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $found
}
if {![grt::have_routes]} {
    error "6_final.odb holds no global route"
}
keep_guides $block
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [connections $inst]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# INCREMENTAL ROUTE START
# The same layers and reserve as the global-route stage and the timing rounds (flow/route_reserve.tcl).
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
source $flow_dir/route_reserve.tcl
set_route_reserve
global_route -start_incremental

# The database keeps a bus register's brackets escaped.
proc find_cell {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "no cell $name in the release 1.0 database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    return $nets
}

# The one net that every listed register's D-pin driver reads
proc shared_input {registers} {
    set shared {}
    foreach name $registers {
        set driver [[pin_net [find_cell $name] D] getFirstOutput]
        set nets [input_nets [$driver getInst]]
        if {$name eq [lindex $registers 0]} {
            set shared $nets
            continue
        }
        set common {}
        foreach net $shared {
            if {$net in $nets} {
                lappend common $net
            }
        }
        set shared $common
    }
    if {[llength $shared] != 1} {
        error "the D-pin drivers of $registers share [llength $shared] nets: $shared"
    }
    return [[ord::get_db_block] findNet [lindex $shared 0]]
}

proc new_cell {master_name name location} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# CLEAN BIT
# The output register loads bit 17 only with a trigger word, whose clean term already holds the trigger load, so
# a gate that clears the bit while the held error flag is set gives the release 1.1 rule. The gate stands at the
# register's D pin and reads the error flag's own register.
set clean_register [find_cell {u_decision.trig_data[17]$_DFF_PN0_}]
set clean_term [pin_net $clean_register D]
set held_error [pin_net [find_cell {u_decision.held_error$_DFFE_PN0P_}] Q]
set clean_net [odb::dbNet_create $block eco_clean_gated]
set clean_gate [new_cell sg13g2_nor2b_1 eco_clean_gate [$clean_register getLocation]]
[$clean_register findITerm D] disconnect
[$clean_register findITerm D] connect $clean_net
[$clean_gate findITerm A] connect $held_error
[$clean_gate findITerm B_N] connect $clean_term
[$clean_gate findITerm Y] connect $clean_net
puts "eco: clean bit gated, [$clean_term getName] and [$held_error getName] gain a load at eco_clean_gate"

# REVISION FIELD
# Synthesis merged the reply queue's bits 31:16 of each entry, which read as one register-0 decode, and feeds the
# inverted read value of bit 4 to all four entries. Bit 4 becomes (register 0) or (the old bit 4), which in the
# inverted form the entries read is one AND gate of the two existing nets.
set bit4_registers {}
set decode_registers {}
foreach entry {0 1 2 3} {
    lappend bit4_registers "u_config.queue_entry\[[expr {32 * $entry + 4}]\]\$_DFFE_PN0P_"
    lappend decode_registers "u_config.queue_entry\[[expr {32 * $entry + 29}]\]\$_DFFE_PN0P_"
}
set bit4_inverted [shared_input $bit4_registers]
set decode_inverted [shared_input $decode_registers]
set bit4_loads {}
foreach iterm [$bit4_inverted getITerms] {
    if {[$iterm isInputSignal]} {
        lappend bit4_loads $iterm
    }
}
if {[llength $bit4_loads] != 4} {
    error "[$bit4_inverted getName] has [llength $bit4_loads] loads, not the four queue entries"
}
set sum_x 0
set sum_y 0
foreach iterm $bit4_loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set revision_net [odb::dbNet_create $block eco_revision_bit4_n]
set revision_gate [new_cell sg13g2_and2_1 eco_revision_gate [list [expr {$sum_x / 4}] [expr {$sum_y / 4}]]]
foreach iterm $bit4_loads {
    $iterm disconnect
    $iterm connect $revision_net
}
[$revision_gate findITerm A] connect $bit4_inverted
[$revision_gate findITerm B] connect $decode_inverted
[$revision_gate findITerm X] connect $revision_net
puts "eco: revision bit 4 gated, [$bit4_inverted getName] now drives eco_revision_gate,\
    [$decode_inverted getName] gains a load"

# SPARE CELLS
# Clusters of two-input gates, an inverter, a buffer, a mux and an AOI stand beside the registers of the units
# that later changes are likely to touch. Two tie cells hold each cluster's inputs low, eight inputs each, within
# the kit's fanout limit. There are no spare registers, because a register needs a clock sink, and a leaf net
# that gains one changes the tree that the frozen check keeps.
set spare_masters {
    nand2_a sg13g2_nand2_1 nand2_b sg13g2_nand2_1 nor2_a sg13g2_nor2_1 nor2_b sg13g2_nor2_1
    inv sg13g2_inv_1 buf sg13g2_buf_2 mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1
}
set spare_groups {
    decision  {u_decision.*}                       4
    config    {u_config.*}                         4
    updater   {u_occupancy.stage_* u_occupancy.read_capture* u_occupancy.product*} 4
    matcher   {u_matcher.template_accumulator*}    3
}

proc group_registers {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Cluster sites are registers of the group taken at even steps along x, so that the clusters spread over it.
set spares {}
foreach {group patterns count} $spare_groups {
    set registers [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} [group_registers $patterns]]
    if {[llength $registers] < $count} {
        error "group $group has [llength $registers] registers"
    }
    for {set cluster 0} {$cluster < $count} {incr cluster} {
        set anchor [lindex $registers [expr {(2 * $cluster + 1) * [llength $registers] / (2 * $count)}]]
        set location [$anchor getLocation]
        set prefix spare_${group}_$cluster
        set ties {}
        foreach side {a b} {
            set tie [new_cell sg13g2_tielo ${prefix}_tie_$side $location]
            set net [odb::dbNet_create $block ${prefix}_low_$side]
            [$tie findITerm L_LO] connect $net
            lappend ties $net
            lappend spares $tie
        }
        set inputs 0
        foreach {suffix master} $spare_masters {
            set spare [new_cell $master ${prefix}_$suffix $location]
            foreach iterm [$spare getITerms] {
                if {![$iterm isInputSignal]} continue
                $iterm connect [lindex $ties [expr {$inputs / 8}]]
                incr inputs
            }
            lappend spares $spare
        }
    }
}
# Marked only now, because a net marked dont_touch takes no new pin (ODB-0373), and global_connect skips a cell
# marked dont_touch, which would leave its supply pins open.
global_connect
foreach inst $spares {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
set spare_area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "eco: %d spare cells with their tie cells, %.1f um2" [llength $spares] $spare_area]

# PLACEMENT
# Every start cell is locked, so the legalizer puts only the new cells into free sites beside their places.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![dict exists $before [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked {
    if {[$inst getLocation] ne [lindex [dict get $before [$inst getName]] 1]} {
        incr moved
    }
}
if {$moved} {
    error "legalization moved $moved start cells"
}
check_placement -verbose

# NEW CELLS
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}
set table [open $report_dir/eco_patch_cells.txt w]
puts $table "cell master x_um y_um"
foreach inst [lsort -command compare_inst_names $added] {
    lassign [$inst getLocation] x y
    puts $table [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $table
puts "eco: [llength $added] cells added, 0 removed, 0 start cells moved"
save_stage 7_eco_placed

# CHANGED NETS
# A net is routed again only when its pins changed. Cells that kept their place keep the wires of their other nets,
# the register's clock leaf among them.
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    lappend changed $net
}
set listing [open $report_dir/eco_patch_nets.txt w]
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $listing [$net getName]
}
close $listing
puts "eco: [llength $changed] nets to route again"

# INCREMENTAL ROUTE END
global_route -end_incremental -congestion_report_file $report_dir/eco_patch_congestion.rpt
restore_guides $block $changed

# DETAILED ROUTE
set_thread_count $::env(THREADS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $report_dir/eco_patch_drc.rpt -drc_report_iter_step 5 -verbose 1
set markers 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
    set markers [$category getMarkerCount]
}
puts "eco route: $markers router violations"

# Antennas and fill follow in a session of their own (flow/7_eco_finish.tcl).
save_stage 7_eco_routed
