# LEGALIZATION WITH A WIDER WINDOW
# The legalizer looks for a site within 500 sites and 100 rows of each cell. In the reduced outline the pin strips
# below the mouths stand about 79% full after placement, and the clock-tree stage's hold buffers at the SRAM
# data inputs found no site within that window (DPL-0036, 58 cells; run record Reduced outline). When that
# happens, the legalizer runs again with a window of 2,000 sites and 400 rows, and the log says so. A legalization
# that passes the first time is left as it is, so a stage that never needs the wider window is unchanged.
proc legalize {} {
    if {[catch {detailed_placement} message]} {
        puts "legalization failed within the default window ($message); again within 2000 sites and 400 rows"
        detailed_placement -max_displacement {2000 400}
    }
}
