source flow/lib/open.tcl
set ::clock_tree_built 1
# FINAL_FROM and FINAL_OUT let a run finish another stage into another
# folder, such as the routed database before the ECO stage.
set from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "11_setup"}]
set out [expr {[info exists ::env(FINAL_OUT)] ? $::env(FINAL_OUT) : "$build_dir/final"}]
open_stage $from slow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill in each flavour, since a gap takes the fill of its rows' implant.
# Decaps would bring M1 shapes among the routed pins, so they stay out.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $out.odb
write_def $out.def
write_verilog $out.v

# layout pictures
set ::env(QT_QPA_PLATFORM) offscreen
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 800 $out.png

# In the whole layout the M8 and M9 grid covers everything. The second picture
# leaves out the grid, the signal wires and the fill, and draws in detailed
# view, since at 0.3 um a pixel the viewer otherwise skips the cells.
save_image -area $area -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Shape Types/Routing/Segments} false} \
  -display_option {{Shape Types/Routing/Vias} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Misc/Detailed view} true} \
  ${out}_cells.png
