# Multicycle paths of mode func, sourced by the functional and the flow's
# constraints. Not in mode shift: there test_mode holds every clock gate open.

# The search decodes its next step once a window of four cycles, so that the
# decode stays out of the table builds' paths: the decoded registers load
# through u_decode_gate at the end of phase 0, and the issue bank, their only
# loads, through u_issue_gate at the end of phase 3. The RTL asserts that the
# decode gate's enable is low at the two edges before each issue load
# (jmd_search, section checks), and the bench runs with that assertion.
set decoded [get_cells {u_search.decoded_*}]
set issued [get_cells {u_search.issue_*}]
# setup: three cycles from the decode's load at the end of phase 0 to the issue bank's at the end of phase 3
set_multicycle_path -setup 3 -from $decoded -to $issued
# hold: checked at the launch edge, as for any path of three cycles
set_multicycle_path -hold 2 -from $decoded -to $issued
