# Setup margins by stage, in ps: a stage's WNS less its margin is the
# prediction of the sign-off WNS at SS in mode func, and is meant to be
# pessimistic by 0 to 30 ps (scripts/stage_margins.py checks it on the
# signed-off run). Each margin is the stage's reading less sign-off's in an
# earlier run, plus 15 ps.
#
#   stage        run  WNS (ps)  sign-off (ps)  difference  margin
#   placement    020    +2.3       +25.6          -23.3        -8
#   clock tree   015   -91.7        -8.5          -83.2       -68
#   global route 015   -22.7        -8.5          -14.2         1
#
# Placement's margin comes from run 020, whose placement is run 019's, with
# the RC fit and placement flow that the flow has now. The tree and global
# route keep run 015's margins: the tree stage now builds its branches
# without the builder's obstruction handling and routes the nets above the
# leaves on M5 to M7, which moves both stages' readings (the tree stage
# read -64.5 ps in run 019 and -1.1 ps in the trial of that change on run
# 019's placement), so no earlier run holds their margins; the next full
# run gives them.
set setup_margin_ps(5_place) -8
set setup_margin_ps(6_cts) -68
set setup_margin_ps(7_groute) 1

# Setup repair aims by stage, in ps: each stage's setup repair works until
# its WNS reaches the aim. These are the margins of run 006 (placement 45,
# tree 15, global route 60), kept apart from the margins above so that
# deriving those does not change what the flow builds. Run 005 read -26.3 ps
# after placement, -56.4 after the tree and -12.4 after global route, against
# -57.8 on the detailed route's extraction, and each aim was that optimism
# plus about 15 ps.
set repair_aim_ps(5_place) 45
set repair_aim_ps(6_cts) 15
set repair_aim_ps(7_groute) 60
