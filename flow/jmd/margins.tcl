# Setup margins by stage, in ps: a stage's WNS less its margin is the
# prediction of the sign-off WNS at SS in mode func, and is meant to be
# pessimistic by 0 to 30 ps (scripts/stage_margins.py checks it on the
# signed-off run). Each margin is the stage's reading less sign-off's in
# run 015, plus 15 ps:
#
#   stage        WNS (ps)  sign-off (ps)  difference  margin
#   placement      +4.1        -8.5          +12.6       28
#   clock tree    -91.7        -8.5          -83.2      -68
#   global route  -22.7        -8.5          -14.2        1
#
# The tree stage reads pessimistic because its reading follows the hold
# buffers' legalisation, which global route's repair takes back; global
# route's repair and the ECO stage gain more than detailed route loses.
# Run 015 had the RC fit of run 007; the fit of run 015 that replaced it
# moves every stage's reading, so the next full run confirms these or gives
# them again.
set setup_margin_ps(5_place) 28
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
