# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memory RM_IHPSG13_1P_512x16_c2_bm_bist
set build build/dmr_top
if {[info exists ::env(BUILD_DIR)]} { set build $::env(BUILD_DIR) }

set_thread_count 8

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $srams/lib/${memory}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $srams/lib/${memory}_fast_1p32V_m55C.lib

# Cells that placement and repair leave alone: the plain gating cell, latches and three-state drivers.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_* sg13g2_sdfbbp_1
}

# Each later stage starts from the database of the one before.
proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc constraints/flow.sdc
  source $::platform/setRC.tcl
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
