# Setup margins by stage, in ps: a stage's WNS less its margin is the
# prediction of the sign-off WNS at SS in mode func, and is meant to be
# pessimistic by 0 to 30 ps. Each stage's setup repair aims at its margin.
#
# Run 004 read -13.8 ps after placement, -6.6 after the tree and -23.5 after
# global route, against -35.0 at sign-off: each stage read optimistic, by
# 21, 28 and 12 ps. Placement times ideal clocks; the tree's estimate misses
# the routed clock and signal detours; global route read its repaired nets
# from stale guides (since fixed). Each margin below is that optimism plus
# about 10 ps.
set setup_margin_ps(5_place) 30
set setup_margin_ps(6_cts) 40
set setup_margin_ps(7_groute) 25
