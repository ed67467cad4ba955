# Routing guides, pins and routed wire segments of every signal net
set database [expr {[info exists ::env(GEOMETRY_DB)] ? $::env(GEOMETRY_DB) : "build/jmd/7_groute.odb"}]
set folder [expr {[info exists ::env(GEOMETRY_OUT)] ? $::env(GEOMETRY_OUT) : "build/rcfit/geometry"}]

if {![file exists $database]} {
  puts "FAIL net_geometry: no database $database"
  exit 1
}
source flow/lib/geometry.tcl
read_db $database
set guides [write_guides $folder]
set segments [write_routes $folder]
puts "net_geometry: $guides guides, $segments wire segments, written to $folder"
