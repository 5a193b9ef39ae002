# sta -no_init -exit eco/paths.tcl, with PATHS_CORNER (slow or fast), PATHS_SPEF, PATHS_BUILD and
# PATHS_REPORT set
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memory RM_IHPSG13_1P_512x16_c2_bm_bist
set build $::env(PATHS_BUILD)
set corner $::env(PATHS_CORNER)
set conditions [dict get {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}} $corner]

read_liberty $platform/lib/sg13g2_stdcell_${corner}_[lindex $conditions 0].lib
read_liberty $srams/lib/${memory}_${corner}_[lindex $conditions 1].lib
read_verilog $build/views/dmr_top.v
link_design dmr_top
read_sdc $build/views/dmr_top.sdc
read_spef $::env(PATHS_SPEF)
set_propagated_clock [all_clocks]

# PATHS THROUGH THE ECO
# Every path that passes a cell which the ECO added, in functional mode with the sign-off parasitics.
set file [open $build/eco_added.txt]
set pins {}
foreach name [split [string trim [read $file]] \n] {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]]
  if {$cell eq ""} { error "paths: no cell $name in the hand-off netlist" }
  set pins [concat $pins [get_pins -of_objects $cell -filter "direction == output"]]
}
close $file
set report $::env(PATHS_REPORT)
puts "paths: [llength $pins] output pins of added cells, corner $corner"
report_checks -path_delay max -through $pins -group_path_count 3 -fields {slew cap} -digits 3 > $report
report_checks -path_delay min -through $pins -group_path_count 3 -fields {slew cap} -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
