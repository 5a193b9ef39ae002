source flow/setup.tcl
set ::clock_tree_built 1
load_stage 1_eco_edit

# DETAILED ROUTE
# Only the rewired nets lack wiring. Antenna violations may be cured by bridges to another layer only,
# since a diode or repeater is a new cell, and the fill stays as it was. The router's own option for
# that comes from the tool rules.
set_routing_layers -signal Metal2-TopMetal1
set route_options {}
if {[info exists ::env(METAL_ROUTE_OPTIONS)]} { set route_options $::env(METAL_ROUTE_OPTIONS) }
detailed_route {*}$route_options -output_drc $build/5_route.drc -verbose 1
check_antennas -report_file $build/5_route.antenna

set block [ord::get_db_block]
set lines {}
foreach inst [$block getInsts] {
  lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}
set file [open $build/base_layers.txt]
set base [read -nonewline $file]
close $file
if {[join [lsort $lines] \n] ne $base} { error "metal: routing changed a cell or its place" }
puts "metal: [llength $lines] instances as in release 1.3"

# FINAL VIEWS
# The DEF is written before any extraction, which would drop the router's patches.
save_stage 6_final
write_def $build/final.def
write_verilog $build/final.v
