# LIMIT PINS UNDER THE VIOLATOR LIST'S TOLERANCE
# report_check_types -violators leaves out a pin whose slack is negative by less than OpenSTA's tolerance. An SRAM
# read-data pin at 64.27 fF for its 64 fF limit stood in none of the base's final-stage lists at commit f438b1b and
# failed sign-off's electrical check (run record Closure by class). The worst pin of each check and corner is
# therefore read as well. Shared by the ECO round (7_eco.tcl) and the check after each round (7_eco_check.tcl).
#
# Returns one entry for each check and corner whose worst pin has a negative slack: check, corner, pin, report.
proc worst_limit_pins {} {
    set found {}
    foreach check {slew capacitance} {
        foreach corner {slow fast} {
            sta::redirect_string_begin
            report_check_types -max_$check -corner $corner -verbose
            set worst [sta::redirect_string_end]
            if {[regexp {Pin (\S+)} $worst -> name] && [string match *VIOLATED* $worst]} {
                lappend found [list $check $corner $name $worst]
            }
        }
    }
    return $found
}
