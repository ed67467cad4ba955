# Setup margins by stage, in ps: a stage's WNS less its margin is the
# prediction of the sign-off WNS at SS in mode func, and is meant to be
# pessimistic by 0 to 30 ps (scripts/stage_margins.py checks it on the
# signed-off run). Each margin is the stage's reading less sign-off's in an
# earlier run, plus 15 ps. Placement and the tree come from run 022 (make
# signoff of commit cc79760 from a clean checkout, the first full run with
# the tree built without the builder's obstruction handling); global route
# from runs 022 and 026, the two outcomes that its stage has given on the
# same placement and tree:
#
#   stage         run  WNS (ps)  sign-off (ps)  difference  margin
#   placement     022    +2.3       +26.4          -24.1        -9
#   clock tree    022    -1.1       +26.4          -27.5       -12
#   global route  022   -49.5       +26.4          -75.9
#   global route  026   -73.7       +22.9          -96.6
#   global route  mean                             -86.3       -71
#
# Runs 024 and 026 confirmed placement's and the tree's margins (+16.4 and
# +16.8 ps, +11.6 and +12.0 ps above their predictions). Global route's
# margin of -61 from run 022 alone held in run 024 (+16.2 ps) and missed in
# run 026 (+35.6 ps): that run's global-route stage read -73.7 ps where runs
# 022 and 024 read -49.5 ps, on a placement and tree whose readings and
# picture were run 022's, and sign-off read +22.9 ps. Three repeats of run
# 026's global-route stage on its tree database, with address-space
# randomisation on and off, read -73.7 ps each, so the stage repeats on one
# input and the two outcomes part before it. The margin of -71 puts both
# runs inside the band (run 022 +4.9 ps, run 024 +6.2 ps, run 026 +25.6 ps);
# the next full run confirms it. Global route reads pessimistic: its worst
# path launches from a branch that still crosses the matched-filter RAM, and
# the ECO stage's repairs on the extraction gain the rest.
set setup_margin_ps(5_place) -9
set setup_margin_ps(6_cts) -12
set setup_margin_ps(7_groute) -71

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
