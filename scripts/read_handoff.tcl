set handoff $::env(CHECK_HANDOFF)
set corner $::env(CHECK_CORNER)
set mode func
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne ""} {
    set mode $::env(CHECK_MODE)
}
set model [expr {$mode eq "func" ? "codling_bhd_$corner" : "codling_bhd_${mode}_$corner"}]
set_thread_count $::env(THREADS)
puts "$handoff, $model"

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

proc um {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $handoff/codling_bhd.lef
set master [[ord::get_db] findMaster codling_bhd]
if {$master eq "NULL"} {
    error "codling_bhd.lef has no macro codling_bhd"
}
if {[$master getType] ne "BLOCK"} {
    fail "the abstract is of class [$master getType], not BLOCK"
}

# Outline from the OVERLAP bands
set overlap {}
set obstructions [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend obstructions $layer $corners
    if {$layer eq "OVERLAP"} {
        lappend overlap $corners
    }
}
if {![llength $overlap]} {
    error "codling_bhd.lef has no OVERLAP obstruction to give the outline"
}
proc box_area {boxes} {
    set area 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + wide($x1 - $x0) * ($y1 - $y0)}]
    }
    return $area
}
set left [tcl::mathfunc::min {*}[lmap box $overlap {lindex $box 0}]]
set bottom [tcl::mathfunc::min {*}[lmap box $overlap {lindex $box 1}]]
set right [tcl::mathfunc::max {*}[lmap box $overlap {lindex $box 2}]]
set top [tcl::mathfunc::max {*}[lmap box $overlap {lindex $box 3}]]
set lower_band [lsearch -inline -index 1 -integer $overlap $bottom]
set upper_band [lsearch -inline -index 3 -integer $overlap $top]
set notch_left [lindex $upper_band 2]
set notch_bottom [lindex $lower_band 3]

source $::env(PROJECT_DIR)/flow/outline.tcl
set expected [list [expr {round($die_width * 1000)}] [expr {round(($die_height - $die_bottom) * 1000)}] \
    [expr {round($notch_width * 1000)}] [expr {round($notch_height * 1000)}]]
set found [list [expr {$right - $left}] [expr {$top - $bottom}] [expr {$right - $notch_left}] [expr {$top - $notch_bottom}]]
if {$found ne $expected || [llength $overlap] != 2} {
    fail "outline [join [lmap value $found {um $value}] { x }] um (width, height, notch) in [llength $overlap] bands,\
        expected [join [lmap value $expected {um $value}] { x }] um for the $outline_name outline"
}
set outline_area [box_area $overlap]
puts "outline ([um $left], [um $bottom]) to ([um $right], [um $top]) um, notch from ([um $notch_left], [um $notch_bottom]),\
    [format %.0f [expr {$outline_area / 1e6}]] um2"
if {[$master getWidth] != $right || [$master getHeight] != $top} {
    puts "note: SIZE [um [$master getWidth]] by [um [$master getHeight]] um counts from the origin, not from the outline"
}

# Obstructions
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 OVERLAP} {
    if {![dict exists $obstructions $layer]} {
        fail "no obstruction on $layer"
    } elseif {[box_area [dict get $obstructions $layer]] != $outline_area} {
        fail "the obstructions on $layer cover [box_area [dict get $obstructions $layer]] of $outline_area nm2"
    }
}
if {[dict exists $obstructions TopMetal2]} {
    fail "[llength [dict get $obstructions TopMetal2]] obstructions on TopMetal2, which belongs to the chip"
}

# Pins
# The side of each pin follows the pin plan. A pin on the notch touches one of its two inner edges.
proc pin_edge {box} {
    lassign $box x0 y0 x1 y1
    set edges {}
    if {$x0 == $::left} { lappend edges west }
    if {$x1 == $::right && $y1 <= $::notch_bottom} { lappend edges east }
    if {$y0 == $::bottom} { lappend edges south }
    if {$y1 == $::top && $x1 <= $::notch_left} { lappend edges north }
    if {($x1 == $::notch_left && $y0 >= $::notch_bottom) || ($y1 == $::notch_bottom && $x0 >= $::notch_left)} {
        lappend edges notch
    }
    return $edges
}

proc planned_edge {name} {
    switch -glob $name {
        near_* { return west }
        far_* { return north }
        hit_* { return south }
        trig_* { return notch }
        default { return east }
    }
}

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set lef_pins [dict create]
set pin_lines {}
foreach box $overlap {
    lappend pin_lines "outline [join [lmap value $box {um $value}]]"
}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set use [$mterm getSigType]
    dict set lef_pins $name [$mterm getIoType]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $boxes]} {
        fail "pin $name has no shape"
        continue
    }
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        lappend pin_lines "pin $name $use $layer [um $x0] [um $y0] [um $x1] [um $y1]"
        if {$use in {POWER GROUND}} {
            if {$layer ne "TopMetal1"} {
                fail "supply pin $name has a shape on $layer, not on the TopMetal1 straps"
            }
            continue
        }
        if {$layer ni $signal_layers} {
            fail "pin $name is on $layer, outside the signal layers [join $signal_layers {, }]"
        }
        set edges [pin_edge [lrange $box 1 end]]
        if {[planned_edge $name] ni $edges} {
            fail "pin $name at ([um $x0], [um $y0]) is on [expr {[llength $edges] ? [join $edges /] : {no edge}}],\
                not on the [planned_edge $name] edge"
        }
    }
}
foreach {supply use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        fail "no $use pin $supply"
    }
}
set signal_count [llength [lsearch -all -not -regexp [dict keys $lef_pins] {^(VDD|VSS)$}]]
puts "abstract: [dict size $lef_pins] pins, $signal_count of them signals,\
    obstructions on [join [lsort [dict keys $obstructions]] {, }]"
if {[info exists ::env(CHECK_PINS)] && $::env(CHECK_PINS) ne ""} {
    set output [open $::env(CHECK_PINS) w]
    puts $output [join $pin_lines \n]
    close $output
}

# MODEL
# Only the kit's standard cells are read beside the model, as the chip reads them.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[string match sg13g2_stdcell_* [file tail $lib]]} {
        read_liberty $lib
    }
}
if {[catch {read_liberty $handoff/$model.lib} message]} {
    error "$model.lib cannot be read: $message"
}
set library [sta::find_liberty $model]
if {$library eq "NULL" || [$library find_liberty_cell codling_bhd] eq "NULL"} {
    error "$model.lib holds no library $model with a cell codling_bhd"
}

# STUB
read_verilog $::env(PROJECT_DIR)/scripts/handoff_top.v
link_design codling_bhd_stub
set instance [[ord::get_db_block] findInst block]
if {[[$instance getMaster] getName] ne "codling_bhd" || ![[$instance getMaster] isBlock]} {
    fail "the block instance is linked to [[$instance getMaster] getName], not to the abstract"
}

# Model pins against the abstract
set model_pins [dict create]
foreach pin [get_pins block/*] {
    dict set model_pins [get_property $pin lib_pin_name] [get_property $pin direction]
}
foreach name [lsort -dictionary [dict keys $lef_pins]] {
    if {![dict exists $model_pins $name]} {
        fail "pin $name of the abstract is missing from the model"
    } elseif {$name ni {VDD VSS} && [string tolower [dict get $lef_pins $name]] ne [dict get $model_pins $name]} {
        fail "pin $name is [dict get $lef_pins $name] in the abstract and [dict get $model_pins $name] in the model"
    }
}
foreach name [dict keys $model_pins] {
    if {![dict exists $lef_pins $name]} {
        fail "pin $name of the model is missing from the abstract"
    }
}
puts "model: [dict size $model_pins] pins"

# CONSTRAINTS
# The clock is propagated, because with an ideal clock OpenSTA takes the model's clock tree path out of its clock to
# output and check values. The stub's wires have no delay, so the chip registers get the model's mean clock
# insertion as latency, as a chip tree balanced to the block would give them.
set source [open $handoff/$model.lib]
set text [read $source]
close $source
set tree_pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.e]+)"\);}
set tree {}
set tree_lines {}
foreach side {min max} {
    if {![regexp [string map [list SIDE $side] $tree_pattern] $text -> rise fall]} {
        fail "no $side clock tree path on clk"
        continue
    }
    lappend tree $rise $fall
    lappend tree_lines "tree_${side}_rise clk $rise" "tree_${side}_fall clk $fall"
}
set insertion [expr {[llength $tree] ? ([tcl::mathop::+ {*}$tree] / [llength $tree]) : 0.0}]

set period [dict get {func 8.32 shift 40.0} $mode]
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports {scan_en test_mode}]
set_clock_latency $insertion [get_pins {near_launch/CLK trig_capture/CLK scan_launch/CLK scan_capture/CLK}]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 0.01 [all_outputs]

# ARCS
# Every input that the mode times has a setup and a hold check, rst_n a recovery check, and every output a clock
# to output arc. An input bit that the block leaves unconnected has neither check and is listed as such for the
# comparison with the block, but one check without the other fails. Values are kept in ns.
set inputs [get_pins -filter "direction == input" block/*]
set inputs [lsearch -all -inline -regexp [lmap pin $inputs {get_property $pin lib_pin_name}] {^(near|far|hit)_|^rst_n$}]
set outputs [lsearch -all -inline -glob [lmap pin [get_pins -filter "direction == output" block/*] {get_property $pin lib_pin_name}] trig_*]
if {$mode eq "shift"} {
    lappend inputs {*}[lmap pin [get_pins block/scan_in*] {get_property $pin lib_pin_name}]
    lappend outputs {*}[lmap pin [get_pins block/scan_out*] {get_property $pin lib_pin_name}]
}

proc ns {seconds} {
    return [format %.5f [expr {$seconds * 1e9}]]
}

set figures {}
set checked 0
set unconnected {}
foreach name [lsort -dictionary $inputs] {
    set found {}
    foreach {side label} {max setup min hold} {
        if {$name eq "rst_n" && $side eq "min"} continue
        set ends [find_timing_paths -to [get_pins block/$name] -path_delay $side]
        if {![llength $ends] || ![[lindex $ends 0] is_check]} continue
        set path_end [lindex $ends 0]
        set value [expr {$side eq "max" ? [$path_end margin] - [$path_end target_clk_delay] \
            : [$path_end margin] + [$path_end target_clk_delay]}]
        lappend found "$label $name [ns $value]"
    }
    if {![llength $found]} {
        lappend unconnected $name
        lappend figures "setup $name none" "hold $name none"
    } elseif {[llength $found] == 1 && $name ne "rst_n"} {
        fail "$name has only a [lindex $found 0 0] check"
    } else {
        lappend figures {*}$found
        incr checked [llength $found]
    }
}
# Outputs that the stub captures in a register are timed by the register paths below.
foreach name [lsort -dictionary $outputs] {
    foreach side {max min} {
        set ends [find_timing_paths -through [get_pins block/$name] -path_delay $side]
        if {![llength $ends] || !([[lindex $ends 0] is_output_delay] || [[lindex $ends 0] is_check])} {
            fail "no clock to output arc at $name"
            continue
        }
        if {[[lindex $ends 0] is_output_delay]} {
            lappend figures "output_$side $name [ns [[lindex $ends 0] data_arrival_time]]"
        }
        incr checked
    }
}
lappend figures {*}$tree_lines
puts "arcs: $checked checks and delays at [llength $inputs] inputs and [llength $outputs] outputs"
puts "inputs without a check, taken as unconnected: [expr {[llength $unconnected] ? [join $unconnected {, }] : {none}}]"

# CHIP REGISTER PATHS
set register_paths {{near_launch/CLK block/near_valid} {block/trig_valid trig_capture/D}}
if {$mode eq "shift"} {
    lappend register_paths {scan_launch/CLK block/scan_in[0]} {block/scan_out[0] scan_capture/D}
}
foreach path $register_paths {
    lassign $path from to
    foreach side {max min} {
        set option [expr {[string match */CLK $from] ? "-from" : "-through"}]
        set ends [find_timing_paths $option [get_pins $from] -to [get_pins $to] -path_delay $side]
        if {![llength $ends] || ![[lindex $ends 0] is_check]} {
            fail "the path from $from to $to is not timed ($side)"
            continue
        }
        puts [format "register path %-16s to %-18s %s slack %7.3f ns" $from $to $side \
            [expr {[[lindex $ends 0] slack] * 1e9}]]
    }
}
report_checks -from [get_pins near_launch/CLK] -to [get_pins block/near_valid] -format end
report_checks -through [get_pins block/trig_valid] -to [get_pins trig_capture/D] -path_delay min_max

if {[info exists ::env(CHECK_FIGURES)] && $::env(CHECK_FIGURES) ne ""} {
    set output [open $::env(CHECK_FIGURES) w]
    puts $output [join $figures \n]
    close $output
}

if {$failures} {
    error "$model and codling_bhd.lef: $failures failures"
}
puts "$model.lib and codling_bhd.lef read back"
