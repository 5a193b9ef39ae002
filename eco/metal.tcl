source flow/setup.tcl
set ::clock_tree_built 1

# METAL-ONLY FIX OF RELEASE 1.4
# The routed database of release 1.3, fill and all. No cell is added, removed, moved or resized: the fix
# only rewires spares of release 1.3, so that the base layers stay as they are.
read_db $::env(METAL_START)
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]

# Every instance with its cell, place and orientation, to prove the base layers unchanged afterwards.
proc base_layers {} {
  set lines {}
  foreach inst [$::block getInsts] {
    lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return [lsort $lines]
}
set base [base_layers]
set file [open $build/base_layers.txt w]
puts $file [join $base \n]
close $file

# EDITS
# Nets are found by name, with the brackets of flattened names escaped as the database keeps them. A
# spare's input leaves its tie net when it is wired, and its output must still be open.
array set touched {}
array set used {}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  if {$inst eq "NULL"} { error "metal: no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} { set net [$::block findNet $name] }
  return $net
}

proc rewire {iterm name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name $name]]
    puts "metal: new net $name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    set ::touched([$old getName]) 1
    $iterm disconnect
  }
  $iterm connect $net
  set ::touched([$net getName]) 1
}

proc spare_pin {name pin net} {
  if {![string match spare_* $name]} { error "metal: $name is no spare" }
  set inst [find_inst $name]
  if {![info exists ::used($name)]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        error "metal: spare $name is in use already"
      }
    }
    $inst setDoNotTouch 0
    set ::used($name) 1
  }
  rewire [$inst findITerm $pin] $net
}

proc move_pin {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm getNet] eq "NULL"} { error "metal: $name/$pin is open" }
  rewire $iterm $net
}

# The existing paths from the registers whose outputs gain a load, before the edits.
set sources [get_pins -of_objects [get_cells {u_ctrl_regs.quality_mute$_DFFE_PP0P_ u_ctrl_regs.lock_loss\[17\]$_DFFE_PP0P_}] -filter "direction == output"]
estimate_parasitics -global_routing
puts "metal: paths from the registers that gain a load, before the edits"
report_checks -from $sources -path_delay max -scenes slow -format end -group_path_count 4
report_checks -from $sources -path_delay min -scenes fast -format end -group_path_count 4

global_route -start_incremental
source eco/seen_edits.tcl

# Every touched net is routed again. A tie net left without loads goes, and its tie cell stays as an open
# spare.
set rewired 0
foreach name [array names touched] {
  set net [$block findNet $name]
  if {[string match spare_*_lo* $name] && [llength [$net getITerms]] == 1} {
    set tie [lindex [$net getITerms] 0]
    [$tie getInst] setDoNotTouch 0
    $tie disconnect
    [$tie getInst] setDoNotTouch 1
    odb::dbNet_destroy $net
    puts "metal: tie net $name has no load left"
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rewired
}
foreach name [array names used] { [find_inst $name] setDoNotTouch 1 }

# The spares used and the cells on the nets they joined, for the picture of the fix.
array set shown {}
foreach name [array names used] {
  set shown($name) 1
  foreach iterm [[find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] { set shown([[$other getInst] getName]) 1 }
  }
}
set file [open $build/metal_cells.txt w]
puts $file [join [lsort [array names shown]] \n]
close $file
global_route -end_incremental
puts "metal: [array size used] spares used, $rewired nets to route again"

estimate_parasitics -global_routing
puts [format "metal: setup worst slack (slow) %.3f ns, hold worst slack (fast) %.3f ns, (slow) %.3f ns" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
set ends [get_pins {spare_52_sff0/D spare_52_sff0/SCD u_ctrl_regs.lock_loss\[16\]$_DFFE_PP0P_/SCD u_ctrl_regs.rd_data\[9\]$_DFFE_PP0P_/D}]
foreach pin {spare_52_sff0/CLK u_ctrl_regs.lock_loss\[16\]$_DFFE_PP0P_/CLK} {
  puts [format "metal: latest clock arrival at %s %.3f ns" $pin [get_property [get_pins $pin] arrival_max_rise]]
}
report_checks -to $ends -path_delay max -scenes slow -format end -group_path_count 4
report_checks -to $ends -path_delay min -scenes fast -format end -group_path_count 4
puts "metal: paths from the registers that gain a load, after the edits"
report_checks -from $sources -path_delay max -scenes slow -format end -group_path_count 4
report_checks -from $sources -path_delay min -scenes fast -format end -group_path_count 4

if {[base_layers] ne $base} { error "metal: the edits changed a cell or its place" }
save_stage 1_eco_edit
