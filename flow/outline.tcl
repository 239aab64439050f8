# OUTLINE
# Base outline in um, derived in the specification (Floorplan) from the scan netlist at 44% utilization.
set die_width 1934.40
set die_height 1488.00

# SITE GRID
set site_width 0.48
set row_height 3.78

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# NOTCH
# A quarter of the width by a third of the height at the northeast corner, on the site grid.
set notch_width [snap [expr {$die_width / 4.0}] $site_width]
set notch_height [snap [expr {$die_height / 3.0}] $row_height]
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]

# CORE
set core_margin_x [expr {10 * $site_width}]
set core_margin_y [expr {2 * $row_height}]

# SRAM ARRAY
# Channels between the pin edges of each pair. The last pair also carries the mask's own buses.
set bank_channel 60.0
set mask_channel 95.0
set macro_halo 4.8

# REDUCED OUTLINE
# West and east pins stay above this height, the top of the array once the south strip is taken.
set reduced_strip 64.26

# VARIANT
# The reduced outline is drawn in the base coordinates, with its die starting at the top of the strip. The notch
# and every west, north, notch and east pin then keep their base coordinates.
set outline_name base
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
    set outline_name $::env(OUTLINE)
}
switch $outline_name {
    base {
        set die_bottom 0.0
        set start_utilization 44.0
    }
    reduced {
        set die_bottom $reduced_strip
        set start_utilization 48.0
    }
    default {
        error "unknown outline $outline_name, expected base or reduced"
    }
}
