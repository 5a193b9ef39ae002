# QT_QPA_PLATFORM=offscreen openroad -gui -no_init eco/picture.tcl, with PICTURE_DEF, PICTURE_ADDED and
# PICTURE_PNG set
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# The ECO's cells highlighted among the cells of release 1.1, in the box around them.
gui::set_display_controls "Rows/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(PICTURE_ADDED)]
set names [split [string trim [read $file]] \n]
close $file
set box {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  select -type Inst -name [$inst getName] -highlight 0
  lassign [$inst getLocation] x y
  if {$box eq {}} { set box [list $x $y $x $y] }
  lassign $box x0 y0 x1 y1
  set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
lassign $box x0 y0 x1 y1
set margin [expr {20 * $dbu}]
set area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
  [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
puts "picture: [llength $names] cells in $area"
save_image -area $area -width 1200 [file normalize $::env(PICTURE_PNG)]
exit
