source $::env(PROJECT_DIR)/flow/open_design.tcl
source $flow_dir/backend_report.tcl
source $flow_dir/legalize.tcl
source $flow_dir/clock_leaves.tcl
open_stage 4_1_scan
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own and clocks them well ahead of the registers. The SRAM clock
# pins leave the clock net here and are hung on the register tree once it is built.
set srams [concat [masters_of RM_IHPSG13_1P_512x64_c2_bm_bist] [masters_of RM_IHPSG13_1P_256x64_c2_bm_bist]]
set root_net [[$block findBTerm clk] getNet]
foreach sram $srams {
    set pin [$sram findITerm A_CLK]
    if {[$pin getNet] ne $root_net} {
        error "[$sram getName]/A_CLK is not on [$root_net getName]"
    }
    $pin disconnect
}

# CLOCK TREE
# Leaf clusters of 8 at most, because the kit's Liberty limits every net to a fanout of 8. Clock nets keep the
# default rule, because the global router drops wider rules in the crowded logic band (GRT-0273) and then starts
# its congestion iterations over.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -repair_clock_nets \
    -apply_ndr none

# FAR REGISTERS
# Registers left on an inner tree net over 250 um from its buffer get a leaf buffer each (clock_leaves.tcl).
puts "far registers: [llength [give_far_registers_leaves 250 sg13g2_buf_8]] leaf buffers added"

# SRAM BRANCHES
# Each SRAM gets a leaf buffer of its own, driven from the net that drives the nearest register leaf, so that its
# clock pin sits as many levels down the tree as the registers around it.
set leaves {}
foreach flop [scan_flops] {
    set net [[$flop findITerm CLK] getNet]
    if {[string match *gated_clk [$net getName]] || $net eq $root_net} continue
    set driver [[$net getFirstOutput] getInst]
    if {[lsearch -exact $leaves $driver] < 0} {
        lappend leaves $driver
    }
}
puts "register leaf buffers [llength $leaves]"

proc distance_to {inst x y} {
    set box [$inst getBBox]
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

set branch 0
foreach sram $srams {
    set pin [$sram findITerm A_CLK]
    lassign [$pin getAvgXY] found x y
    set ranked {}
    foreach leaf $leaves {
        lappend ranked [list [distance_to $leaf $x $y] $leaf]
    }
    set parent NULL
    foreach entry [lsort -integer -index 0 $ranked] {
        set leaf [lindex $entry 1]
        set candidate [[$leaf findITerm A] getNet]
        if {[llength [$candidate getITerms]] <= 8} {
            set parent $candidate
            break
        }
    }
    if {$parent eq "NULL"} {
        error "no tree net with room for [$sram getName]"
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_sram_$branch"]
    set net [odb::dbNet_create $block "clknet_sram_$branch"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "%s: branch from %s, %.1f um from its sibling leaf" [$sram getName] [$parent getName] \
        [expr {[lindex $entry 0] / double([$block getDefUnits])}]]
    incr branch
}
global_connect
legalize

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $flow_dir/codling_bhd_func.sdc
set_propagated_clock [all_clocks]
# scan_en stays free during repair, so that the shift paths between neighbouring flops get their hold repair too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage 4_2_cts_tree

# SRAM CLOCK ARRIVAL
lassign [::clock_arrival::measure core_clk] clock register_pins register_means
dict for {corner mean} $register_means {
    puts [format "register clock arrival at %s: mean %.3f ns" $corner [expr {$mean * 1e9}]]
}
foreach sram $srams {
    set vertex [lindex [[sta::find_pin "[$sram getName]/A_CLK"] vertices] 0]
    dict for {corner arrival} [dict get [::clock_arrival::at_vertex $vertex rise] core_clk] {
        puts [format "%s/A_CLK at %s: %.3f ns" [$sram getName] $corner [expr {$arrival * 1e9}]]
    }
}

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 50 -max_passes 50
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations

# LEGALIZATION
legalize
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_2_cts

save_stage 4_2_cts
