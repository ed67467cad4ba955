# Macro powers are the specification's. The logic power comes from a stated
# activity, because report_power's default propagation adds up toggle rates
# through the adder and sorting trees and gave several transitions a cycle on
# the average net. Bursts arrive back to back, so every data net is taken to
# toggle in a fifth of the cycles, glitches included. A gated clock runs at
# the share of cycles in which its bank loads, read from the enables in the
# RTL, and the registers behind it toggle in that share of a fifth. Gates not
# listed count as open in every cycle, as do the search's sort, expansion and
# parent banks, which take one group a cycle. Before placement the cells have
# no wire load, which make ir-place adds.
set macro_mw [dict create fakeram_256x64 2.5 fakeram_256x128 4.0 fakeram7_64x256 4.0]
set data_rate 0.2
set gate_shares {
  u_search.u_merge_gate.* 0.5
  u_search.u_merged_gate.* 0.5
  u_search.u_issue_gate.* 0.25
  u_search.u_context_gate.* 0.25
  u_search.u_step_gate.* 0.25
  u_search.u_pair_hold_gate.* 0.25
  u_search.u_final_gate.* 0.25
  u_search.u_survivor_gate.* 0.25
  u_search.u_burst_gate.* 0.25
  u_search.u_table_gate.* 0.25
  u_search.u_cross_gate.* 0.25
  u_soft.* 0.25
}
