source [file dirname [info script]]/gate_sim.tcl

lassign $argv netlist folder
if {$folder eq ""} {
    set folder build/checks/reset_x
}

# NETLIST
# The routed netlist is simulated when it exists, and the synthesized one until then.
if {$netlist eq ""} {
    set netlist build/flow/6_final.v
    if {![file exists $netlist]} {
        set netlist build/flow/1_synth.v
        puts "note: build/flow/6_final.v does not exist, so the synthesized netlist is simulated"
    }
}
if {![file exists $netlist]} {
    puts "RESET X FAIL: $netlist does not exist"
    exit 1
}
puts "netlist $netlist"

if {[catch {simulate reset_x_tb $netlist $folder "RESET X PASS"} message]} {
    puts "RESET X FAIL: $message"
    exit 1
}
puts "no control output is unknown after reset in $netlist"
