# QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/picture.tcl, with PICTURE_DEF and PICTURE_PNG set
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# Cells and macros with the TopMetal1 straps; rows, fill cells and the Metal1 rails would hide the cells.
gui::set_display_controls "Rows/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -area $area -width $width [file normalize $::env(PICTURE_PNG)]
exit
