source $::env(PROJECT_DIR)/flow/open_design.tcl
source $flow_dir/backend_report.tcl
source $flow_dir/clock_leaves.tcl
set ::clock_tree_built 1
# The first round starts from the final stage's copy from before any round, each later one from the last round's
# final views.
set source_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "6_final"}]
open_stage $source_stage
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set report_dir $build_dir/reports

# PARASITICS
# The final stage's extraction of the same database, at sign-off's capacitance scale for each corner. The round
# never extracts, because extraction rewrites the routed wires in place, and the detailed router then reads some
# of them back as diagonal (DRT-1010).
foreach corner {slow fast} {
    set spef $build_dir/${source_stage}_$corner.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/$source_stage.odb]} {
        error "no extraction of $source_stage.odb for the $corner corner"
    }
    read_spef -corner $corner $spef
    set spef_files($corner) $spef
    puts "parasitics for the $corner corner from $spef"
}
report_stage 7_eco_start

if {![grt::have_routes]} {
    error "$source_stage.odb holds no global route"
}

# STARTING STATE
# Each cell's connections count too, because pin swapping changes them without moving or resizing the cell.
proc connections {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend found [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $found
}
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [connections $inst]]
}

# INCREMENTAL ROUTE
# TopMetal1 is in the range with no capacity, because the router blocks Metal5 over the SRAMs when Metal5 is the
# top of the range. The other layers keep less in reserve than in the global-route stage. With that stage's
# figures, the routed broadcast nets of the first round detoured around the full gcells, and one gained 55% of
# wire capacitance and 0.47 ns of delay.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -start_incremental

# OUTPUT PORT BUFFERS
# Every output port must leave through a buffer. A port driven by anything else gets one.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} continue
    set port_net [$port getNet]
    set driver [$port_net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block $buffer_master "output_buffer_$name"]
    set inner [odb::dbNet_create $block "output_buffered_$name"]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco: buffer added at $name"
}

# FAR REGISTERS
# Registers left on an inner tree net over 300 um from its buffer get a leaf buffer each (clock_leaves.tcl). The
# threshold is higher than in the clock-tree stage, because every tree net that loses a register is routed again.
# At 350 um, a register 307 um from its buffer kept 156 ps of clock slew at the typical corner.
puts "eco: [llength [give_far_registers_leaves 300 sg13g2_buf_8]] far register leaf buffers added"
global_connect

# ELECTRICAL LIMITS BY SIZING
# Each driver over a slew or capacitance limit is resized to at least twice its drive strength, within its
# function. Sizing keeps every net and its extracted wire.
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -max_count 100000 -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

# A driver within 3% of its Liberty capacitance limit counts too, because sign-off adds the antenna diodes. One
# driver that the final stage read under its 300 fF came out 0.2 fF over at sign-off. A margin of a tenth resized
# 18 drivers, lane registers among them, and their rerouted nets cost setup.
proc output_capacitance_limits {} {
    set limits [dict create]
    foreach path $::env(SLOW_LIB_FILES) {
        set file [open $path]
        set cell ""
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} continue
            if {$cell ne "" && ![dict exists $limits $cell]
                && [regexp {max_capacitance\s*:\s*"?([0-9.eE+-]+)"?} $line -> value]} {
                dict set limits $cell $value
            }
        }
        close $file
    }
    return $limits
}
set capacitance_limits [output_capacitance_limits]

proc near_capacitance_limit {} {
    set design_limit 0.29
    set_max_capacitance $design_limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -max_count 100000 -no_line_splits
    set text [sta::redirect_string_end]
    set_max_capacitance 1000 [current_design]
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name limit load]} continue
        set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set cell [[[$iterm getInst] getMaster] getName]
        if {![dict exists $::capacitance_limits $cell]} continue
        set load_pf [expr {$load * $design_limit / $limit}]
        if {$load_pf > 0.97 * [dict get $::capacitance_limits $cell]} {
            lappend pins $name
        }
    }
    return $pins
}

source $flow_dir/single_size.tcl
init_slew_buffers eco

for {set round 0} {$round < 3} {incr round} {
    set resized 0
    set drivers {}
    foreach name [lsort -unique [concat [limit_violators] [near_capacitance_limit]]] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no pin $name in the timing graph"
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            puts "eco: $name is a port, left to the port buffer"
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "no driver on the net of $name"
        }
        if {[lsearch -exact $drivers $driver] < 0} {
            lappend drivers $driver
        }
    }
    set swapped {}
    foreach driver $drivers {
        set inst [$driver getInst]
        set master [$inst getMaster]
        set stronger [stronger_master $master]
        if {$stronger eq "NULL"} {
            buffer_driver $driver
            incr resized
            continue
        }
        if {[lsearch -exact $swapped $inst] >= 0} {
            continue
        }
        lappend swapped $inst
        $inst swapMaster $stronger
        puts "eco: [$inst getName] [$master getName] -> [$stronger getName]"
        incr resized
    }
    puts "eco: electrical round $round resized $resized drivers"
    if {!$resized} break
}

# PARASITICS AGAIN
# A net that gains or loses a pin loses its SPEF annotation, and the repair would then see it with no wire at
# all. Read again, the extraction annotates every old net once more, the tree nets that lost a register among
# them. A pin added since has no node in it and is timed without wire.
foreach corner {slow fast} {
    read_spef -corner $corner $spef_files($corner)
}
report_stage 7_eco_edited

# TIMING REPAIR BY SIZING
# Setup is repaired by sizing alone, so that every net keeps its extracted wire. Hold gets delay buffers, whose
# new nets have no wire in this estimate, so the hold figure errs on the safe side. Each repair runs only where
# its check fails, because every resized cell has its nets routed again, and in later rounds that moved the worst
# path by up to 0.4 ns where the repair's estimate had met it.
if {[sta::worst_slack -max -corner slow] < 0} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20 -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -skip_last_gasp
}
# SETUP AT SINGLE-SIZE GATES (flow/single_size.tcl)
if {[sta::worst_slack -max -corner slow] < 0} {
    foreach output [single_size_drivers] {
        buffer_driver $output
    }
}

# The hold margin is smaller than the flow's, because every old net carries its extracted wire here.
if {[sta::worst_slack -min -corner fast] < 0 || [sta::worst_slack -min -corner slow] < 0} {
    repair_timing -hold -hold_margin 0.03
}
report_stage 7_eco_repaired

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![dict exists $before [$inst getName]]} continue
    if {[lindex [dict get $before [$inst getName]] 0] ne [$inst getMaster]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# CHANGED NETS
# Every net on a new, resized, moved or reconnected cell loses its wires before the incremental route ends, so
# the global router never has to take an old wire out (it aborts in removeWireUsage on this design).
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location nets
        if {$master eq [$inst getMaster] && $location eq [$inst getLocation] && $nets eq [connections $inst]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed $net] < 0} {
            lappend changed $net
        }
    }
}
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt

# DETAILED ROUTE
set_thread_count $::env(THREADS)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $report_dir/7_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set markers 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
    set markers [$category getMarkerCount]
}
puts "eco route: $markers router violations"

# Antennas are repaired in a session of its own (7_eco_finish.tcl).
save_stage 7_eco_routed
