# JMD steps of the ECO stage, on the extracted database before the repairs

# An ungated register that launches a failing path, with ample slack at its
# own input, comes off its delay buffer onto the leaf, and so launches one
# cell earlier. The search's final_merge flag, which selects the merge of the
# recursion, launched 74 ps after the merge_keys registers that capture it
# (-43.6 ps after the ECO stage, run 008), with 516 ps to spare at its input.
# The routed tree shows this, the tree stage's estimate did not.
set early_registers 0
foreach buffer [$block getInsts] {
  if {![string match clkdelay_* [$buffer getName]]} continue
  set leaf_net [[$buffer findITerm A] getNet]
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set register [$iterm getInst]
    set input_slack [get_property [get_pins -quiet [$register getName]/D] slack_max]
    set output_slack 1e9
    foreach output [$register getITerms] {
      if {![$output isOutputSignal]} continue
      set slack [get_property [get_pins -quiet [$register getName]/[[$output getMTerm] getName]] slack_max]
      if {[string is double -strict $slack]} {
        set output_slack [expr {min($output_slack, $slack)}]
      }
    }
    if {![string is double -strict $input_slack] || $output_slack >= 0} continue
    if {$input_slack - $output_slack < 100} continue
    $iterm disconnect
    $iterm connect $leaf_net
    puts [format "%s on the leaf: output slack %.1f ps, input slack %.1f ps" [$register getName] $output_slack $input_slack]
    incr early_registers
  }
}
foreach buffer [$block getInsts] {
  if {[string match clkdelay_* [$buffer getName]] && [llength [[[$buffer findITerm Y] getNet] getITerms]] == 1} {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}
puts "$early_registers ungated registers moved from their delay buffers to the leaf"
