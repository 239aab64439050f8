# FAR REGISTER CLOCK PINS
# The tree builder leaves a few registers on an inner net of the tree, among the leaf buffers that the net drives,
# up to 794 um from its buffer, and their clock pins reached 232 ps of slew at the typical corner against 150 ps.
# Each register clock pin on a net that also drives tree buffers, and over max_um from the net's driver, gets a
# leaf buffer of its own, so that it sits as many levels down the tree as its neighbours. The buffer stands beside
# the net's driver and drives the long wire alone. Placed beside the register, its input saw the slow edge at the
# end of the long wire, and one such buffer took 0.35 ns at the fast corner. Clock gates and SRAMs are left
# alone, because a buffer ahead of a gate delays its whole branch.
proc give_far_registers_leaves {max_um master_name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster $master_name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match clkbuf_far_* [$inst getName]]} {
            incr count
        }
    }
    set added {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inner 0
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && [string match sg13g2_buf_* [[[$sink getInst] getMaster] getName]]} {
                set inner 1
                break
            }
        }
        if {!$inner} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set register [$sink getInst]
            if {![string match sg13g2_sdfrbpq_* [[$register getMaster] getName]]} continue
            lassign [$sink getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance <= $max_um * $dbu} continue
            set buffer [odb::dbInst_create $block $master "clkbuf_far_$count"]
            set branch [odb::dbNet_create $block "clknet_far_$count"]
            $branch setSigType CLOCK
            $sink disconnect
            $sink connect $branch
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            $buffer setLocation {*}[[$driver getInst] getLocation]
            $buffer setPlacementStatus PLACED
            puts [format "far register: %s gets clkbuf_far_%d, %.0f um from %s" [$register getName] $count \
                [expr {$distance / double($dbu)}] [[$driver getInst] getName]]
            lappend added $buffer
            incr count
        }
    }
    return $added
}
