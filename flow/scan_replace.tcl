source $::env(PROJECT_DIR)/flow/open_design.tcl
open_stage 2_3_pins

# SCAN FLOPS
# Replacement runs before the power grid exists, because scan_replace crashes on this kit once the grid is built.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# REPORT
set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        incr plain
    }
}
puts "scan flops $scan, plain flops $plain"
if {$plain} {
    error "$plain flops were left without scan"
}

save_stage 2_4_scan
