# JMD path groups of the placement report: name, side, objects
set sort_banks [get_cells {u_search.sort*_keys* u_search.list_keys*}]
set merge_banks [get_cells {u_search.merge_keys* u_search.merged_keys* u_search.pair_hold* u_search.final*}]
set other_search [get_cells -filter "ref_name =~ SDF*" u_search.*]
foreach bank [concat $sort_banks $merge_banks] {
  set other_search [lsearch -all -inline -not -exact $other_search $bank]
}
set groups [list \
  "search merge" -to $merge_banks \
  "search sort" -to $sort_banks \
  "search other" -to $other_search \
  "matched filter" -to [get_cells u_mf.*] \
  "soft unit" -to [get_cells u_soft.*] \
  "into SRAM" -to $macros \
  "from SRAM" -from $macros \
  "from ports" -from [all_inputs -no_clocks] \
  "to ports" -to [all_outputs]]
