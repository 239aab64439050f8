# DRIVERS WITHOUT A STRONGER SIZE
# Shared by the global-route stage and the ECO rounds.

# The next size of a cell's own function with at least twice its drive strength, or NULL.
proc stronger_master {master} {
    if {![regexp {^(.+)_([0-9]+)$} [$master getName] -> base strength]} {
        return NULL
    }
    foreach candidate {2 4 8 16} {
        if {$candidate < 2 * $strength} continue
        set found [[ord::get_db] findMaster ${base}_$candidate]
        if {$found eq "NULL"} continue
        set dont_use 0
        foreach pattern [concat $::env(DONT_USE_CELLS) sg13g2_buf_1] {
            if {[string match $pattern [$found getName]]} {
                set dont_use 1
            }
        }
        if {!$dont_use} {
            return $found
        }
    }
    return NULL
}

# A driver with no stronger size gets a buffer beside its output pin, which takes over every load and the long
# wire. An SRAM has many outputs, so the buffer goes on the violating pin's own net, at the pin.
#
# The buffers of each stage carry its prefix, and the numbering goes on after the buffers already in the block.
proc init_slew_buffers {prefix} {
    set ::slew_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
    set ::slew_buffer_prefix $prefix
    set ::slew_buffers 0
    while {[[ord::get_db_block] findInst "${prefix}_slew_buffer_$::slew_buffers"] ne "NULL"} {
        incr ::slew_buffers
    }
}
proc buffer_driver {output} {
    set block [ord::get_db_block]
    set inst [$output getInst]
    set net [$output getNet]
    set name "${::slew_buffer_prefix}_slew_buffer_$::slew_buffers"
    set buffer [odb::dbInst_create $block $::slew_buffer_master $name]
    set loads [odb::dbNet_create $block "${::slew_buffer_prefix}_slew_net_$::slew_buffers"]
    foreach sink [$net getITerms] {
        if {$sink ne $output} {
            $sink disconnect
            $sink connect $loads
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $loads
    if {[[$inst getMaster] isBlock]} {
        set pin [$output getBBox]
        $buffer setLocation [$pin xMin] [$pin yMin]
    } else {
        $buffer setLocation {*}[$inst getLocation]
    }
    $buffer setPlacementStatus PLACED
    puts "$::slew_buffer_prefix: [$inst getName]/[[$output getMTerm] getName] has no stronger size than\
        [[$inst getMaster] getName], buffer added"
    incr ::slew_buffers
}

# SETUP AT SINGLE-SIZE GATES
# Some gates come in one size only, and sizing cannot speed them up. Where such a gate on a failing path takes over
# a nanosecond into a wire longer than 100 um, it gets a buffer beside it, which takes the wire. On the base built
# without kept placement buffers, an sg13g2_a221oi_1 took 2.81 ns into a single load 285 um away.
proc single_size_drivers {} {
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0 \
        -format full -digits 3
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^\s+([0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> delay name pin cell]} {
            continue
        }
        if {$delay < 1.0} continue
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [stronger_master [$inst getMaster]] ne "NULL"} continue
        set term [$inst findITerm $pin]
        if {$term eq "NULL" || ![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set box [[$term getNet] getTermBBox]
        if {[$box dx] + [$box dy] < 100 * [[ord::get_db_block] getDefUnits]} continue
        if {[lsearch -exact $drivers $term] < 0} {
            lappend drivers $term
        }
    }
    return $drivers
}
