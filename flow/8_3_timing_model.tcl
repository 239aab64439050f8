set corner $::env(HANDOFF_CORNER)
set mode func
if {[info exists ::env(HANDOFF_MODE)] && $::env(HANDOFF_MODE) ne ""} {
    set mode $::env(HANDOFF_MODE)
}
set handoff_dir $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Only this corner's views are read. With several corners in one session, every model gets the slow corner's
# clock-to-output.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# PARASITICS
switch $::env(HANDOFF_PARASITICS) {
    spef {
        read_spef $handoff_dir/codling_bhd_$corner.spef
    }
    placement {
        source $::env(PLATFORM_DIR)/setRC.tcl
        source $::env(PROJECT_DIR)/flow/layer_rc.tcl
        estimate_parasitics -placement
        puts "wire parasitics estimated from placement, not extracted"
    }
    default {
        error "HANDOFF_PARASITICS is $::env(HANDOFF_PARASITICS), not spef or placement"
    }
}

# CONSTRAINTS
# The mode's SDC is read without set_driving_cell and set_load. write_timing_model counts the clock port's driving
# cell into every arc, and it counts the output load into the clock to output before its table adds the chip's own
# load again. The port budgets count from the built tree's mean clock arrival.
set sdc_file $::env(OBJECTS_DIR)/codling_bhd_${mode}_$corner.sdc
set source [open $::env(PROJECT_DIR)/flow/codling_bhd_$mode.sdc]
set kept {}
set dropped {}
foreach line [split [read $source] \n] {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line -> command]} {
        lappend dropped $command
    } else {
        lappend kept $line
    }
}
close $source
if {[lsort -unique $dropped] ne {set_driving_cell set_load}} {
    error "codling_bhd_$mode.sdc lacks a set_driving_cell or set_load to leave out"
}
set output [open $sdc_file w]
puts $output [join $kept \n]
close $output
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# MODEL
# The arcs leave out the SDC's OCV derate, so the chip's own analysis has to apply one.
set library [expr {$mode eq "func" ? "codling_bhd_$corner" : "codling_bhd_${mode}_$corner"}]
write_timing_model -library_name $library -cell_name codling_bhd $handoff_dir/$library.lib
puts "$library.lib written from [file tail $::env(HANDOFF_ODB)], $mode mode, $corner corner"
