# GLOBAL-ROUTE RESERVE
# The share of each layer's tracks that the global router leaves free for the detailed router, the same in the
# global-route stage and in the ECO rounds' incremental routes. TopMetal1 is in the range with no capacity (see
# the global-route stage).
#
# Base outline: Metal2 0.25, Metal3 0.15, Metal4 and Metal5 0.05. Larger figures (0.45, 0.3, 0.1) sent the
# matcher's broadcast nets round the full gcells of the logic band (run record Reduced outline); these routed in
# 32 detailed-route iterations at 454915b and signed off.
#
# Reduced outline: Metal2 0.35. The same logic stands in a band without the south strip, and with 0.25 the
# detailed router's violations stayed on Metal2 in that band (226 of 327 after ten iterations), its route took
# 4 h 29 min, and an ECO round's route had 153 violations left after 18 iterations. With 0.35 on the same
# clock-tree database the global route kept its gain in delay (-1.142 ns before repair against -1.060 ns, the
# stage ending at -0.538 ns against -0.559 ns) and the detailed router had 198 violations after ten iterations
# against 327 (run record Reduced outline, design review H1).
proc set_route_reserve {} {
    set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
    set metal2 [expr {$outline eq "reduced" ? 0.35 : 0.25}]
    set_global_routing_layer_adjustment TopMetal1 1.0
    set_global_routing_layer_adjustment Metal2 $metal2
    set_global_routing_layer_adjustment Metal3 0.15
    set_global_routing_layer_adjustment Metal4-Metal5 0.05
    puts "global-route reserve ($outline outline): Metal2 $metal2, Metal3 0.15, Metal4 and Metal5 0.05"
}
