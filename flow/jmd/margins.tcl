# Setup margins by stage, in ps: a stage's WNS less its margin is the
# prediction of the sign-off WNS at SS in mode func, and is meant to be
# pessimistic by 0 to 30 ps (scripts/stage_margins.py checks it on the
# signed-off run). Each margin is the stage's reading less sign-off's in an
# earlier run, plus 15 ps, from run 022 (make signoff of commit cc79760 from
# a clean checkout, the first full run with the tree built without the
# builder's obstruction handling):
#
#   stage        WNS (ps)  sign-off (ps)  difference  margin
#   placement      +2.3       +26.4          -24.1        -9
#   clock tree     -1.1       +26.4          -27.5       -12
#   global route  -49.5       +26.4          -75.9       -61
#
# Run 022 checked the margins before these (placement -8 from run 020, tree
# -68 and global route 1 from run 015): placement's held (+16.1 ps), the
# tree's (-40.5 ps) and global route's (+76.9 ps) missed, since the tree
# change moved both stages' readings. Global route reads pessimistic: its
# worst path launches from a branch that still crosses the matched-filter
# RAM, and the ECO stage's repairs on the extraction gain the rest. Run 023
# restarted the ECO stage on run 022's databases, so its stages read as run
# 022's and it does not confirm these; the next full run does.
set setup_margin_ps(5_place) -9
set setup_margin_ps(6_cts) -12
set setup_margin_ps(7_groute) -61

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
