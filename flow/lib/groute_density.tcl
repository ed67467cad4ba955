source flow/lib/geometry.tcl

# Wire capacitance from the global route's guides, at a capacitance per um
# that rises with the use of each gcell (the block's groute_density.tsv),
# written over the estimate's SPEF and read back for each corner. The
# estimate's one capacitance per um and layer left 47% of the nets over
# 20 um more than 10% off sign-off's extraction, most of it from the wires
# beside each net, which only detailed route places (run 007).
proc estimate_from_guides {base corners} {
  foreach corner $corners spef [guide_density_spefs $base $corners] {
    read_spef -corner $corner $spef
    file delete $spef
  }
}

# The estimate's SPEF for each corner, written again with the capacitance
# per um of each guide's gcells; returns the files, one a corner.
proc guide_density_spefs {base corners} {
  estimate_parasitics -global_routing -spef_file $base.spef
  write_guides $base.guides
  set pairs {}
  set outputs {}
  foreach corner $corners {
    set estimate [expr {[llength $corners] > 1 ? "${base}_$corner.spef" : "$base.spef"}]
    lappend pairs --spef $estimate --out $base.$corner.density.spef
    lappend outputs $base.$corner.density.spef
  }
  puts [exec python3 flow/lib/groute_density.py --guides $base.guides \
    --coefficients flow/$::design/groute_density.tsv {*}$pairs]
  foreach corner $corners {
    file delete [expr {[llength $corners] > 1 ? "${base}_$corner.spef" : "$base.spef"}]
  }
  file delete -force $base.guides
  return $outputs
}
