source $::env(PROJECT_DIR)/flow/open_design.tcl
source $flow_dir/backend_report.tcl
source $flow_dir/clock_leaves.tcl
source $flow_dir/limit_pins.tcl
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

# GUIDES KEPT
# In the round's session the global router works on gcells counted from y = 0: it reads the stored guides back
# onto them and, when the incremental route ends, writes every net's guides again. The global-route stage's gcell
# grid starts at the die's lower edge, which in the reduced outline stands at y = 64.26 um, so the guides of
# untouched nets came back 6.66 um below their wires and pins, and the detailed router stopped on 36 nets whose
# pins no guide reached any more (DRT-0218, Guide is not connected to design; run record Reduced outline). Each
# net's guides are kept here, and after the route every net that the round did not change gets its own back.
# The nets that the round changed keep their new routes, which the router wrote 6.66 um low in the same way: each
# of their guides moves back up onto the grid, the top row again reaching the die's edge, and each of them is then
# checked to join all its pins (below). The base's die starts at 0, where the two grids agree and nothing moves.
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
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
    error "$source_stage.odb holds no gcell grid"
}
set die [$block getDieArea]
set ::grid_x [grid_lines [$gcell_grid getGridPatternX 0] [$die xMin] [$die xMax]]
set ::grid_y [grid_lines [$gcell_grid getGridPatternY 0] [$die yMin] [$die yMax]]
# A net that the global-route stage's own incremental route wrote off the grid keeps its guides as they are
# (one in the reduced outline's eighteenth attempt, which routed clean).
set kept_guides [dict create]
set off_grid_before {}
foreach net [$block getNets] {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides]} {
        dict set kept_guides [$net getName] $guides
        if {[guides_off_grid $net]} {
            lappend off_grid_before [$net getName]
        }
    }
}
puts "eco: guides kept for [dict size $kept_guides] nets, [llength $off_grid_before] of them off the gcell grid"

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

# REBUFFER CHAINS
# The global-route stage's timing repair can string dozens of rebuffer cells, one load each, on a path and then
# leave it failing. In the reduced outline's clean run at 454915b the worst path of the final stage ran from
# u_config.count_word[19] to u_config.packet_discard through 46 of them (5.4 ns of the path's delay), and sizing
# could not shorten it: the round's estimate stayed at -0.323 ns. Four or more rebuffer cells in a row on a path
# that fails setup at the slow corner are removed here, before the incremental route starts, so that the nets they
# leave behind count as changed and are routed again. Without the chain that path had 3.1 ns of slack.
# remove_buffers is given the names: with an empty argument it would strip every buffer, the clock tree's too.
# A chain is removed only when each of its cells drives one input and no port, none is marked dont_touch or
# fixed, and its driver lies within 150 um of its last load: remove_buffers clears such marks without a message,
# and a longer wire would need its buffers.
proc chain_removable {run} {
    set block [ord::get_db_block]
    foreach name $run {
        set inst [$block findInst $name]
        if {[$inst isDoNotTouch] || [$inst isFixed]} {
            return 0
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set loads 0
            foreach sink [[$iterm getNet] getITerms] {
                if {[$sink isInputSignal]} {
                    incr loads
                }
            }
            if {$loads != 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
                return 0
            }
        }
    }
    set driver [chain_driver $run]
    set load [chain_load $run]
    if {$driver eq "" || $load eq ""} {
        return 0
    }
    lassign [[$driver getInst] getLocation] x0 y0
    lassign [[$load getInst] getLocation] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0) <= 150 * [$block getDbUnitsPerMicron]}]
}
proc chain_driver {run} {
    set first [[ord::get_db_block] findInst [lindex $run 0]]
    foreach iterm [$first getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach source [[$iterm getNet] getITerms] {
            if {[$source isOutputSignal]} {
                return $source
            }
        }
    }
    return ""
}
proc chain_load {run} {
    set last [[ord::get_db_block] findInst [lindex $run end]]
    foreach iterm [$last getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isInputSignal]} {
                return $sink
            }
        }
    }
    return ""
}
proc rebuffer_chains {min_length} {
    set chains [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max 0] {
        set run {}
        foreach point [concat [get_property $path_end points] {{}}] {
            set inst_name ""
            if {$point ne ""} {
                regexp {^([^/]+)/[^/]+$} [get_full_name [get_property $point pin]] -> inst_name
            }
            if {[string match rebuffer* $inst_name]} {
                if {[lindex $run end] ne $inst_name} {
                    lappend run $inst_name
                }
            } else {
                if {[llength $run] >= $min_length && ![dict exists $chains [lindex $run 0]]} {
                    if {[chain_removable $run]} {
                        dict set chains [lindex $run 0] $run
                    } else {
                        puts "eco: chain of [llength $run] rebuffer cells from [lindex $run 0] kept"
                    }
                }
                set run {}
            }
        }
    }
    return [dict values $chains]
}
set chain_cells {}
set chain_drivers {}
foreach run [rebuffer_chains 4] {
    lappend chain_cells {*}$run
    lappend chain_drivers [chain_driver $run]
}
set chain_cells [lsort -unique $chain_cells]
if {[llength $chain_cells] > 0} {
    remove_buffers {*}$chain_cells
}
set removed 0
foreach name $chain_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco: $removed of [llength $chain_cells] rebuffer cells in [llength $chain_drivers] chains on failing paths removed"

# INCREMENTAL ROUTE
# TopMetal1 is in the range with no capacity, because the router blocks Metal5 over the SRAMs when Metal5 is the
# top of the range. The other layers keep the global-route stage's reserve (flow/route_reserve.tcl). With that
# stage's earlier, larger figures, the routed broadcast nets of the first round detoured around the full gcells,
# and one gained 55% of wire capacitance and 0.47 ns of delay.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
source $::env(PROJECT_DIR)/flow/route_reserve.tcl
set_route_reserve
global_route -start_incremental

# NETS LEFT BY REMOVED CHAINS
# Each net that a removed chain leaves behind is created again under its own name, so that the incremental route
# routes it as a new net. Merged before the route's start, it would keep the old guides of one of its parts, which
# no longer reach its load; removing the chain after the start stops the router (GRT-0703).
foreach driver $chain_drivers {
    set net [$driver getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set name [$net getName]
    set pins [$net getITerms]
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    foreach pin $pins {
        $pin connect $net
    }
    puts "eco: net $name of a removed chain created again with [llength $pins] pins"
}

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
# The violator list leaves out a pin whose slack is negative by less than OpenSTA's tolerance, so the worst pin of
# each check and corner is read as well (flow/limit_pins.tcl).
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
    foreach item [worst_limit_pins] {
        lappend pins [lindex $item 2]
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
set restored 0
foreach net [$block getNets] {
    if {![guides_off_grid $net] || [lsearch -exact $changed $net] >= 0} continue
    if {![dict exists $kept_guides [$net getName]]} {
        error "net [$net getName] has guides off the gcell grid and none kept"
    }
    $net clearGuides
    foreach kept [dict get $kept_guides [$net getName]] {
        lassign $kept layer via_layer x0 y0 x1 y1 congested connected jumper
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsConnectedToTerm $connected
        $guide setIsJumper $jumper
    }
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
    $net clearGuides
    foreach kept $guides {
        lassign $kept layer via_layer x0 y0 x1 y1 congested connected jumper
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsConnectedToTerm $connected
        $guide setIsJumper $jumper
    }
    incr moved
}
set off_grid_after {}
foreach net [$block getNets] {
    if {[guides_off_grid $net] && [lsearch -exact $off_grid_before [$net getName]] < 0
        && [lsearch -exact $off_grid_before [$net getName]] < 0} {
        lappend off_grid_after [$net getName]
    }
}
# Each changed net's guides must join every one of its pins in one connected set. A guide joins another on its own
# layer where they touch, and one on the next layer where they overlap; a pin joins a guide that it touches. In the
# reduced outline's first round, 32 of 1,054 changed nets had a pin of a moved cell one gcell outside its guides,
# and one lost the top row's link between two of its pins. Such a net gets one guide on each layer from Metal1 to
# Metal5 over its pins' bounding box widened to whole gcells, which the detailed router can always follow.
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
set boxed {}
foreach net [lsort -unique $changed] {
    if {![guides_join_pins $net]} {
        box_guides $net
        lappend boxed [$net getName]
    }
}
puts "eco: guides put back on $restored unchanged nets, moved onto the grid on $moved changed nets; nets still off\
    the gcell grid: [llength $off_grid_after]; changed nets whose guides did not join their pins, given box\
    guides: [llength $boxed] [lrange $boxed 0 9]"
if {[llength $off_grid_after]} {
    error "guides off the gcell grid on [lrange $off_grid_after 0 9]"
}
foreach name $boxed {
    if {![guides_join_pins [$block findNet $name]]} {
        error "box guides of $name do not join its pins"
    }
}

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
