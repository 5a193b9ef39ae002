# openroad -no_init -exit scripts/power_cells.tcl, with POWER_DEF, POWER_SPEF, POWER_SCOPE, POWER_ACTIVITY
# (workload=file.saif ...) and POWER_CELLS (output folder): every standard cell's power in each workload,
# for the breakdown by unit and clock domain.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memory RM_IHPSG13_1P_512x16_c2_bm_bist

# TYPICAL CORNER
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/lef/$memory.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $srams/lib/${memory}_typ_1p20V_25C.lib
read_def $::env(POWER_DEF)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]

# CELLS
file mkdir $::env(POWER_CELLS)
foreach entry $::env(POWER_ACTIVITY) {
  lassign [split $entry =] workload file
  read_saif -scope $::env(POWER_SCOPE) $file
  set out [open $::env(POWER_CELLS)/$workload.csv w]
  puts $out "instance,master,internal,switching,leakage,total"
  foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    set values [sta::instance_power $cell [sta::cmd_scene]]
    puts $out [join [list [get_full_name $cell] [get_property [get_property $cell liberty_cell] name] {*}$values] ,]
  }
  close $out
}
