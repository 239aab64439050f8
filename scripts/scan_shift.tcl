source [file dirname [info script]]/gate_sim.tcl

lassign $argv netlist chain_file folder
foreach {name default} {netlist build/flow/6_final.v chain_file build/flow/scan_chains.txt folder build/checks/scan} {
    if {[set $name] eq ""} {
        set $name $default
    }
}
foreach input [list $netlist $chain_file] {
    if {![file exists $input]} {
        puts "SCAN SHIFT FAIL: $input does not exist"
        exit 1
    }
}
file mkdir $folder

set failures 0
proc fail {message} {
    incr ::failures
    if {$::failures <= 20} {
        puts "SCAN SHIFT FAIL: $message"
    }
}

# CHAIN LIST
# One row per flop: chain, position counted from scan_in, instance.
set file [open $chain_file]
array set positions {}
set instances {}
while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 3 || ![string is integer -strict [lindex $fields 0]]} {
        continue
    }
    lassign $fields chain position instance
    lappend positions($chain) $position
    lappend instances [string map {\\ ""} $instance]
}
close $file

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    if {![info exists positions($chain)]} {
        puts "SCAN SHIFT FAIL: chain $chain is missing from $chain_file"
        exit 1
    }
    set length [llength $positions($chain)]
    set expected [lindex [lsort -integer $positions($chain)] 0]
    if {$expected ni {0 1}} {
        fail "chain $chain starts at position $expected"
    }
    foreach position [lsort -integer $positions($chain)] {
        if {$position != $expected} {
            fail "chain $chain has no flop at position $expected"
            break
        }
        incr expected
    }
    lappend lengths "+length$chain=$length"
}

# CHAINS AGAINST THE NETLIST
# Every scan flop of the netlist must be in exactly one chain.
set file [open $netlist]
set text [read $file]
close $file
set scan_flops {}
foreach {match name} [regexp -all -inline -line {^\s*sg13g2_sdf\w+\s+(\S+)} $text] {
    lappend scan_flops [string map {\\ ""} $name]
}
unset text
foreach name $instances {
    incr count($name)
}
foreach name [array names count] {
    if {$count($name) > 1} {
        fail "$name is in the chain list $count($name) times"
    }
}
# The reset synchronizer stays out of the chains, so that no chain can end on its first stage.
foreach name $scan_flops {
    set in_netlist($name) 1
    if {[info exists count($name)]} {
        continue
    }
    if {[string match u_reset_sync.* $name]} {
        puts "$name is left out of the chains"
    } else {
        fail "scan flop $name is in no chain"
    }
}
foreach name [array names count] {
    if {![info exists in_netlist($name)]} {
        fail "$name is not a scan flop of the netlist"
    }
}
puts "[llength $scan_flops] scan flops in $netlist, [llength $instances] in $chain_file"

# SIMULATION
if {[catch {simulate scan_shift_tb $netlist $folder "SCAN SHIFT PASS" {*}$lengths} message]} {
    puts "SCAN SHIFT FAIL: $message"
    exit 1
}
if {$failures} {
    puts "SCAN SHIFT FAIL: $failures faults in the chain list"
    exit 1
}
puts "scan shift passes on $netlist"
