# Signal wire of the placement estimate. On the 698 nets of run 006's 200
# worst paths after detailed route, the routed length is 1.095 times the
# Steiner length and the extraction gives 0.195 fF per routed um, so
# 0.214 fF per Steiner um against the kit's 0.173. At the kit's value the
# tree stage read those paths 74 ps better than global route did, mostly in
# the delay of weak gates driving the missing capacitance
# (scripts/stage_paths.py on run 006's databases). The resistance stays the
# kit's.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 0.214
