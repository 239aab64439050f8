set testbench_dir [file dirname [info script]]

# CELL AND SRAM MODELS
# The kit's flops switch Q in the same time step as their clock, so a flop behind a deeper branch of the clock
# tree can take its neighbour's new value. The run-time copy gives Q a 100 ps delay to avoid that race.
proc cell_models {folder} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set source $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    if {![file exists $source]} {
        error "cell models not found at $source"
    }
    set file [open $source]
    set text [read $file]
    close $file
    set text [string map {"buf (Q, int_fwire_IQ)" "buf #0.1 (Q, int_fwire_IQ)" "buf (Q_N, int_fwire_IQN)" "buf #0.1 (Q_N, int_fwire_IQN)"} $text]
    if {[string first "buf #0.1 (Q," $text] < 0} {
        error "no flop output found in $source"
    }
    file mkdir $folder
    set file [open $folder/sg13g2_stdcell_delayed.v w]
    puts -nonewline $file $text
    close $file

    set models [list $folder/sg13g2_stdcell_delayed.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v]
    foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist} {
        lappend models $kit/sg13g2_sram/verilog/$name.v
    }
    foreach model $models {
        if {![file exists $model]} {
            error "model $model not found"
        }
    }
    return $models
}

# ICARUS RUN
# Returns the log when the testbench prints its pass line, and raises an error otherwise.
proc simulate {top netlist folder pass_line args} {
    set testbench $::testbench_dir/$top.sv
    set models [cell_models $folder]
    if {[catch {exec iverilog -g2012 -DFUNCTIONAL -s $top -o $folder/$top.vvp $testbench $netlist {*}$models 2>@1} message]} {
        error "$message\nthe netlist did not compile"
    }
    set status [catch {exec timeout 1800 vvp -n $folder/$top.vvp {*}$args 2>@1} log options]
    set file [open $folder/$top.log w]
    puts $file $log
    close $file
    puts $log
    if {$status && [lindex [dict get $options -errorcode] end] == 124} {
        error "the simulation timed out after 30 minutes (log $folder/$top.log)"
    }
    if {$status || ![regexp -line "^$pass_line\$" $log]} {
        error "the simulation did not pass (log $folder/$top.log)"
    }
    return $log
}
