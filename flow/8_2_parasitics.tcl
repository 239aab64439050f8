set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# ROUTED NETS
# Extraction of a database without detailed routes writes a SPEF without wires, so such a database stops here.
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "$::env(HANDOFF_ODB) is not routed: [llength $unrouted] of $signal_nets signal nets have no wire\
        ([join [lrange $unrouted 0 2] {, }] ...)"
}
puts "$signal_nets signal nets, all routed"

# EXTRACTION
# The kit's rules hold one process model, so every corner is extracted with model 0.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Sign-off times the slow corner with maximum and the fast corner with minimum capacitance, the extraction's
# scaled by 1.12 and 0.88. The hand-off SPEF carries the same scale in its capacitance unit. The typical corner
# keeps the extraction as it is.
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set spef $::env(HANDOFF_DIR)/codling_bhd_$corner.spef
write_spef $spef.nominal
exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef.nominal > $spef
file delete $spef.nominal
if {[catch {exec grep -q "^\\*C_UNIT $scale PF\$" $spef}]} {
    error "$spef has no capacitance unit of $scale PF"
}
