# Setup margins by stage, in ps: a stage's WNS less its margin is the
# prediction of the sign-off WNS at SS in mode func, and is meant to be
# pessimistic by 0 to 30 ps. Each stage's setup repair aims at its margin.
#
# Run 005 read -26.3 ps after placement, -56.4 after the tree and -12.4
# after global route, against -57.8 on the detailed route's extraction. So
# placement read 31 ps optimistic, the tree 1 ps pessimistic (its hold
# buffers cost setup that global route's repair took back), and global route
# 45 ps optimistic, since its wires are shorter and less coupled than the
# detailed route's. Each margin is that optimism plus about 15 ps.
set setup_margin_ps(5_place) 45
set setup_margin_ps(6_cts) 15
set setup_margin_ps(7_groute) 60
