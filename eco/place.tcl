source flow/setup.tcl
set ::clock_tree_built 1
load_stage 0_eco_start

set block [ord::get_db_block]
set db [ord::get_db]

# EDITS
# eco/cones.py writes the edits as calls of these procedures. Every net that gains or loses a pin is
# noted, so that its wiring can be redone.
array set touched {}
array set added {}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [db_name $name]] }
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [db_name $name]] }
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

# The database keeps the brackets of flattened names escaped, as the netlist reader stored the names of
# release 1.1, so that they are never read as bus bits.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_net {name} {
  odb::dbNet_create $::block [db_name $name]
}

proc eco_inst {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set ::added([$inst getName]) 1
}

# A reference is {net NAME}, {pin INSTANCE PIN} for the net at a pin of the database, or {port NAME}.
proc eco_connect {name pin kind args} {
  switch $kind {
    net { set net [find_net [lindex $args 0]] }
    pin { set net [[[find_inst [lindex $args 0]] findITerm [lindex $args 1]] getNet] }
    port { set net [[$::block findBTerm [lindex $args 0]] getNet] }
  }
  if {$net eq "NULL"} { error "eco: $kind $args has no net" }
  [[find_inst $name] findITerm $pin] connect $net
  set ::touched([$net getName]) 1
}

proc eco_disconnect {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} { set ::touched([$net getName]) 1 }
  $iterm disconnect
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { set ::touched([$net getName]) 1 }
  }
  odb::dbInst_destroy $inst
}

global_route -start_incremental
source $build/eco_edits.tcl
global_connect

# Nets left with no pin at all go, and every other touched net loses its wiring, to be routed again.
set rewired 0
foreach name [array names touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rewired
}
puts "eco: [array size added] instances added, $rewired nets to route again"

# PLACEMENT
# Every cell of the database is locked while the new ones are legalized beside their logic.
proc with_unchanged_locked {body} {
  set unchanged {}
  foreach inst [$::block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {FIXED FIRM LOCKED} && ![info exists ::added([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst $status
    }
  }
  uplevel 1 $body
  foreach {inst status} $unchanged { $inst setPlacementStatus $status }
}

with_unchanged_locked { detailed_placement }
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "eco: after the edits, setup worst slack (slow) %.3f ns, hold worst slack (fast) %.3f ns" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]

# REPAIR
# Only the new cells and the nets that the edits touched may change: everything else of the database is
# held as it is. Electrical repair moved an unchanged buffer by one site while its cells were only
# marked untouchable, so they are locked too.
set held {}
foreach inst [$block getInsts] {
  if {![info exists added([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![info exists touched([$net getName])] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set before [llength [$block getInsts]]
array set present {}
foreach inst [$block getInsts] { set present([$inst getName]) 1 }
global_route -start_incremental
with_unchanged_locked {
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin 0.1
}
foreach inst [$block getInsts] {
  if {![info exists present([$inst getName])]} { set added([$inst getName]) 1 }
}
foreach object $held { $object setDoNotTouch 0 }
with_unchanged_locked { detailed_placement }
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
puts [format "eco: after repair, %d instances more, setup worst slack (slow) %.3f ns, hold worst slack %.3f ns (fast), %.3f ns (slow)" \
  [expr {[llength [$block getInsts]] - $before}] [sta::worst_slack -max -scene slow] \
  [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]

set file [open $build/eco_added.txt w]
puts $file [join [lsort [array names added]] \n]
close $file

save_stage 1_eco_edit
