# Global-route layer adjustments of this block, over the platform's 0.25 on
# M2 to M7. The fakeram macros block M1 to M4, so the matched-filter RAM and
# the tap RAM, stacked from the south edge to y = 133.7 um, leave M6 as the
# only horizontal layer across x = 75 to 92 um. Global route at 0.25 ended
# with 3,175 gcell overflows, 2,488 of them on M6 and 524 on M4, every one
# between x = 70 and 100 um (run 014). M4 to M7 carry no cell pins over the
# macros, so their reserve drops to 0.10; M2 and M3, where the cells' pins
# are reached, keep 0.25.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
