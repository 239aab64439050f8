set handoff $::env(CHECK_HANDOFF)
set corner $::env(CHECK_CORNER)
set mode func
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne ""} {
    set mode $::env(CHECK_MODE)
}
set model [expr {$mode eq "func" ? "codling_bhd_$corner" : "codling_bhd_${mode}_$corner"}]
set limit_ns $::env(CHECK_LIMIT_NS)
set_thread_count $::env(THREADS)
puts "codling_bhd.v and codling_bhd_$corner.spef against $model.lib, $mode mode"

# MODEL FIGURES
# Written by the readback of the same model: kind, pin and value in ns on each line.
set model_figures [dict create]
set source [open $::env(CHECK_FIGURES)]
foreach line [split [string trim [read $source]] \n] {
    if {![regexp {^(setup|hold|output_max|output_min|tree_(?:min|max)_(?:rise|fall)) (\S+) (-?[0-9.]+(?:e-?[0-9]+)?|none)$} \
            $line -> kind pin value]} {
        error "$::env(CHECK_FIGURES): unexpected line '$line'"
    }
    dict set model_figures $kind $pin $value
}
close $source

# BLOCK
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_verilog $handoff/codling_bhd.v
link_design codling_bhd
read_spef $handoff/codling_bhd_$corner.spef

# CONSTRAINTS
# The mode's own SDC without the drive, derate and port budgets that write_timing_model sets aside, and with every
# port timed from the clock port's edge, as the model's arcs are.
set kept {}
set source [open $::env(PROJECT_DIR)/flow/codling_bhd_$mode.sdc]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*(set_driving_cell|set_timing_derate|set_input_delay|set_output_delay|source|set outside)\s} $line]} {
        lappend kept $line
    }
}
close $source
set sdc_file $::env(OBJECTS_DIR)/compare_${mode}_$corner.sdc
set output [open $sdc_file w]
puts $output [join $kept \n]
close $output
read_sdc $sdc_file
set clock [lindex [all_clocks] 0]
set_propagated_clock $clock
set_input_delay 0 -clock $clock [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock $clock [all_outputs]

# BLOCK FIGURES
# The same quantities as the model's arcs: for setup the data delay less the capture clock's latency plus the
# library setup time, for hold the latency less the data delay plus the hold time.
proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

set block_figures [dict create]
set port_latencies {}
foreach kind {setup hold} side {max min} {
    if {![dict exists $model_figures $kind]} continue
    foreach pin [dict keys [dict get $model_figures $kind]] {
        # rst_n is bounded by a max-delay exception that ignores clock latency, which the model cannot express.
        if {$pin eq "rst_n"} continue
        set ends [find_timing_paths -from [get_ports $pin] -path_delay $side]
        if {![llength $ends] || ![[lindex $ends 0] is_check]} {
            dict set block_figures $kind $pin missing
            continue
        }
        set path_end [lindex $ends 0]
        set data [$path_end data_arrival_time]
        set latency [$path_end target_clk_delay]
        set value [expr {$side eq "max" ? $data - $latency + [$path_end margin] : $latency - $data + [$path_end margin]}]
        dict set block_figures $kind $pin [ns $value]
        lappend port_latencies [ns $latency]
    }
}
foreach kind {output_max output_min} side {max min} {
    if {![dict exists $model_figures $kind]} continue
    foreach pin [dict keys [dict get $model_figures $kind]] {
        set ends [find_timing_paths -to [get_ports $pin] -path_delay $side]
        if {![llength $ends] || ![[lindex $ends 0] is_output_delay]} {
            dict set block_figures $kind $pin missing
            continue
        }
        dict set block_figures $kind $pin [ns [[lindex $ends 0] data_arrival_time]]
    }
}

# Clock insertion at every register clock pin, from the edge at the clock port
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp { ([v^]) \(clock prop\)} [$path tag] -> mark]} continue
                set time [ns [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]]
                set key tree_${side}_$transition
                if {![dict exists $arrivals $key]
                        || ($side eq "min" ? $time < [dict get $arrivals $key] : $time > [dict get $arrivals $key])} {
                    dict set arrivals $key $time
                }
            }
            $paths finish
        }
    }
}
dict for {key time} $arrivals {
    dict set block_figures $key clk $time
}

# COMPARISON
# Setup, hold and clock to output are compared pin by pin and listed by port group. A block pin that has no
# figure where the model has one is a failure.
proc group_of {pin} {
    regexp {^([a-z]+)_} $pin -> group
    return [expr {$pin eq "clk" ? "clk" : $group}]
}

set rows [dict create]
set failures 0
set largest 0.0
set largest_at ""
set unconnected 0
set early_gap 0.0
set early_gap_at none
dict for {kind pins} $model_figures {
    dict for {pin value} $pins {
        if {$pin eq "rst_n"} continue
        set key [list [group_of $pin] $kind]
        set block missing
        if {[dict exists $block_figures $kind $pin]} {
            set block [dict get $block_figures $kind $pin]
        }
        if {$value eq "none" && $block eq "missing"} {
            incr unconnected
            continue
        } elseif {$value eq "none"} {
            puts "FAIL $kind at $pin: the model has no arc, the block has [format %.4f $block] ns"
            incr failures
            continue
        } elseif {$block eq "missing"} {
            puts "FAIL $kind at $pin: the model has [format %.4f $value] ns, the block has no such path"
            incr failures
            continue
        }
        set difference [expr {$value - $block}]
        if {$kind eq "output_min"} {
            if {$difference > $early_gap} {
                set early_gap $difference
                set early_gap_at $pin
            }
        } elseif {abs($difference) > abs($largest)} {
            set largest $difference
            set largest_at "$kind at $pin"
        }
        if {![dict exists $rows $key]} {
            dict set rows $key [list $pin $value $block $difference 0]
        }
        lassign [dict get $rows $key] worst_pin worst_model worst_block worst_difference count
        if {($kind in {hold setup output_max tree_max_rise tree_max_fall} && $value > $worst_model)
                || ($kind in {output_min tree_min_rise tree_min_fall} && $value < $worst_model)} {
            set worst_pin $pin
            set worst_model $value
            set worst_block $block
        }
        if {abs($difference) > abs($worst_difference)} {
            set worst_difference $difference
        }
        dict set rows $key [list $worst_pin $worst_model $worst_block $worst_difference [incr count]]
    }
}

set format "%-6s %-14s %5s  %-14s %10s %10s %14s"
puts ""
puts [format $format group figure pins "worst pin" "model ns" "block ns" "largest diff"]
foreach key [lsort -dictionary [dict keys $rows]] {
    lassign $key group kind
    lassign [dict get $rows $key] pin model_value block_value difference count
    puts [format "$format%s" $group $kind $count $pin [format %.4f $model_value] [format %.4f $block_value] \
        [format %+.4f $difference] [expr {$kind eq "output_min" ? "  (early, not held to the limit)" : ""}]]
}
puts ""
puts "$unconnected checks at unconnected input bits, absent from both"
if {[llength $port_latencies]} {
    set earliest [tcl::mathfunc::min {*}$port_latencies]
    set latest [tcl::mathfunc::max {*}$port_latencies]
    puts [format "input port registers: clock latency %.4f to %.4f ns, a spread of %.4f ns over %d paths" \
        $earliest $latest [expr {$latest - $earliest}] [llength $port_latencies]]
}
# The model has a single clock to output arc, which serves early analysis with the late value. The block's own
# early clock to output is shown against it and is not held to the limit.
puts [format "early clock to output: the model is up to %.4f ns later than the block (%s)" $early_gap $early_gap_at]
puts [format "largest difference %+.4f ns (%s), limit %.3f ns" $largest $largest_at $limit_ns]

if {abs($largest) > $limit_ns} {
    incr failures
    puts "FAIL the model differs from the block by more than $limit_ns ns"
}
if {$failures} {
    error "$model against the block: $failures failures"
}
puts "$model agrees with the block's netlist and extraction within $limit_ns ns"
