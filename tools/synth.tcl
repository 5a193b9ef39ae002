# gatesyn tools/synth.tcl OUT_DIR TOP RTL_FILES..
set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set stdcells $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memory RM_IHPSG13_1P_512x16_c2_bm_bist

set_thread_count 8

# LIBRARIES
# The standard cells come first because the first library sets the units.
read_liberty $stdcells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/lib/${memory}_slow_1p08V_125C.lib
read_lef $stdcells/lef/sg13g2_tech.lef
read_lef $stdcells/lef/sg13g2_stdcell.lef
read_lef $srams/lef/$memory.lef
flow_source $stdcells/setRC.tcl

# Every register maps to the one reset flop that has a scan twin of the same pins (sg13g2_sdfrbpq_1).
# Latches, three-state drivers and the plain gating cell are kept out.
set_dont_use {
  sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# DESIGN RULES
# Registers keep their names, polarity and count, so that sign-off's RTL comparison can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n aresetn}

# CLOCK GATES
# A weight on power lets one gate take a whole enable group, with its own tree from layout. Without it,
# groups were split at the gate's fanout limit, and the always-running tree to 1,884 gates took a third
# of the tracking power.
set_clock_gating -cells sg13g2_slgcp_1

read_rtl -top $top -unit_per_file {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff constraints/synth.sdc

synthesize -effort medium -power 1 -stages $out_dir/stages
write_hints $out_dir/hints

report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/synth.v
