# Setup margins by stage, in ps: a stage's WNS less its margin is the
# prediction of the sign-off WNS at SS in mode func, and is meant to be
# pessimistic by 0 to 30 ps (scripts/stage_margins.py checks it on the
# signed-off run). Each margin is the mean, over earlier signed-off runs, of
# the stage's WNS less sign-off's, plus 15 ps:
#
#   stage         run  WNS (ps)  sign-off (ps)  difference  margin
#   placement     022    +2.3       +26.4          -24.1        -9
#   clock tree    022    -1.1       +26.4          -27.5
#   clock tree    026    -1.1       +22.9          -24.0
#   clock tree    033   +13.9       +23.5           -9.6
#   clock tree    mean                             -20.4        -5
#   global route  022   -49.5       +26.4          -75.9
#   global route  026   -73.7       +22.9          -96.6
#   global route  mean                             -86.3       -71
#
# Run 022 is make signoff of commit cc79760, run 026 the layout of commit
# f0b8f10 that make signoff repeated in runs 027 and 028, and run 033 the
# layout of commit 1ca732f. The tree's repair either stops short of its aim
# (runs 022 and 026) or comes near it (run 033), and sign-off lands near
# +23 ps after the ECO stages either way. Run 033's placement and
# global-route readings (-146.6 and -168.6 ps) are left out: they measured
# paths that legalisation had split across the east matched-filter RAM,
# which the tree's repair took back, and the placement stage now clears the
# macros before it legalises (flow/lib/macro_clear.tcl).
set setup_margin_ps(5_place) -9
set setup_margin_ps(6_cts) -5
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
