set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memory RM_IHPSG13_1P_512x16_c2_bm_bist
set build build/dmr_top
if {[info exists ::env(BUILD_DIR)]} { set build $::env(BUILD_DIR) }
set views $build/views

# LIBRARIES
# Each corner runs in a session of its own, because with several corners loaded every model takes the
# slow corner's delays.
set corner $::env(VIEW_CORNER)
set conditions [dict get {
  slow {1p08V_125C 1p08V_125C}
  typ {1p20V_25C 1p20V_25C}
  fast {1p32V_m40C 1p32V_m55C}
} $corner]
read_liberty $platform/lib/sg13g2_stdcell_${corner}_[lindex $conditions 0].lib
read_liberty $srams/lib/${memory}_${corner}_[lindex $conditions 1].lib
read_db $build/6_final.odb

# CONSTRAINTS
# The hand-off constraints are read without their driving cells, because the model would add the clock
# port's driver to every arc.
set source [open $views/dmr_top.sdc]
set constraints [open $build/timing_model_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} { puts $constraints $line }
}
close $source
close $constraints
read_sdc $build/timing_model_$corner.sdc
read_spef $views/dmr_top.spef

write_timing_model -library_name dmr_top_$corner $views/dmr_top_$corner.lib
