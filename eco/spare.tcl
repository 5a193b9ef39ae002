source flow/setup.tcl
set ::clock_tree_built 1

# SPARE CELLS
# Clusters of spare cells on the routed database, placed in free sites of the logic area
# with every other cell locked, each input tied low through its cluster's own tie cells, outputs left
# unconnected. The mix, reach and places follow the dmr_top specification, section Spare cells.
read_db $::env(SPARE_START)
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
remove_fillers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# One cluster, largest cells first: {role cell count}. The tie cells follow, one for each eight inputs.
set mix {
  sff    sg13g2_sdfrbpq_1     2
  ff     sg13g2_dfrbpq_1      1
  icg    sg13g2_slgcp_1       1
  mux    sg13g2_mux2_1        1
  xor    sg13g2_xor2_1        1
  xnor   sg13g2_xnor2_1       1
  clkbuf sg13g2_buf_4         1
  delay  sg13g2_dlygate4sd3_1 1
  aoi    sg13g2_a22oi_1       2
  oai    sg13g2_o21ai_1       1
  nand   sg13g2_nand2_1       2
  nor    sg13g2_nor2_1        2
  buf    sg13g2_buf_2         2
  inv    sg13g2_inv_1         2
}
set tie_cell sg13g2_tielo
set tie_fanout 8

# Every standard cell lies within this Manhattan distance (um) of a cluster's centre.
set reach 200.0
# The room (um) that a cluster takes around its lattice point.
set cluster_margin 20.0
# The quality mute and the status logic, where a later fix is most likely: {pattern of its registers, clusters}.
set likely {
  {u_ctrl_regs.*}                                                          2
  {u_rs.decoded* u_rs.uncorrectable_inc* u_rs.corrected_inc* u_rs.tracking*} 1
  {u_rrc.*}                                                                1
  {u_ctrl_axi.s_axi_rdata*}                                                1
}

proc um {value} { expr {double($value) / $::dbu} }

# FREE SITES
# Each row's stretches not covered by a cell, a macro's keep-out (rows end there) or a port register
# strip. A strip's region is widened to the core edge, so that the lane of port buffers in front of it is
# left free too.
set blocked {}
foreach region [$block getRegions] {
  if {![string match port_* [$region getName]]} continue
  foreach box [$region getBoundaries] {
    set lx [$box xMin]; set ly [$box yMin]; set ux [$box xMax]; set uy [$box yMax]
    switch -glob [$region getName] {
      port_west* { set lx [$core xMin] }
      port_east* { set ux [$core xMax] }
      port_south* { set ly [$core yMin] }
    }
    lappend blocked [list $lx $ly $ux $uy]
  }
}

array set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# A stretch is {y orientation site-origin site-width x-low x-high}.
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set uy [$box yMax]
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set used {}
  if {[info exists taken($y)]} { set used $taken($y) }
  foreach area $blocked {
    lassign $area lx ly ux uy_area
    if {$ly < $uy && $uy_area > $y} { lappend used [list $lx $ux] }
  }
  set x [$box xMin]
  foreach interval [lsort -integer -index 0 $used] {
    lassign $interval lo hi
    if {$lo > $x} { lappend stretches [list $y [$row getOrient] $origin $site_width $x [expr {min($lo, [$box xMax])}]] }
    set x [expr {max($x, $hi)}]
  }
  if {$x < [$box xMax]} { lappend stretches [list $y [$row getOrient] $origin $site_width $x [$box xMax]] }
}
set free 0
foreach stretch $stretches { set free [expr {$free + [lindex $stretch 5] - [lindex $stretch 4]}] }
puts [format "spare: %d free stretches, %.0f um of free row" [llength $stretches] [um $free]]

# CLUSTERS
# A cluster's cells go into the free stretches nearest its target point, each as close to it as the
# stretch allows. A target with no free site within half the reach (under a macro or its keep-out) gets
# no cluster; the coverage pass below fills any gap that leaves.
set cells {}
set inputs 0
foreach {role cell count} $mix {
  set master [$db findMaster $cell]
  for {set i 0} {$i < $count} {incr i} {
    lappend cells [list $role$i $master]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { incr inputs }
    }
  }
}
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
for {set i 0} {$i < $ties} {incr i} { lappend cells [list tie$i [$db findMaster $tie_cell]] }

proc distance {stretch x y} {
  lassign $stretch sy orient origin site lo hi
  set dy [expr {abs($sy - $y)}]
  set dx [expr {$x < $lo ? $lo - $x : ($x > $hi ? $x - $hi : 0)}]
  return [expr {$dx + $dy}]
}

set clusters {}
proc place_cluster {x y why} {
  set index [llength $::clusters]
  set window [expr {round(30 * $::dbu)}]
  set limit [expr {round($::reach / 2 * $::dbu)}]
  while {1} {
    set near {}
    set i 0
    foreach stretch $::stretches {
      set d [distance $stretch $x $y]
      if {$d <= $window} { lappend near [list $d $i] }
      incr i
    }
    set room 0
    foreach item $near { set s [lindex $::stretches [lindex $item 1]]; incr room [expr {[lindex $s 5] - [lindex $s 4]}] }
    if {$room >= 3 * $::cluster_width || $window >= $limit} break
    set window [expr {2 * $window}]
  }
  if {$room < 2 * $::cluster_width} { return 0 }
  set near [lsort -integer -index 0 $near]
  set name [format spare_%02d $index]
  set placed {}
  foreach entry $::cells {
    lassign $entry role master
    set width [$master getWidth]
    set best {}
    foreach item $near {
      set i [lindex $item 1]
      lassign [lindex $::stretches $i] sy orient origin site lo hi
      if {$hi - $lo < $width} continue
      # The site nearest the target that leaves the cell inside the stretch.
      set want [expr {min(max($x - $width / 2, $lo), $hi - $width)}]
      set px [expr {$origin + int(round(double($want - $origin) / $site)) * $site}]
      if {$px < $lo} { incr px $site }
      if {$px + $width > $hi} { incr px -$site }
      if {$px < $lo} continue
      set d [expr {abs($px + $width / 2 - $x) + abs($sy - $y)}]
      if {$best eq {} || $d < [lindex $best 0]} { set best [list $d $i $px] }
    }
    # Where the stretches near the target are too short for this cell, it takes the nearest one within
    # half the reach that is long enough.
    if {$best eq {}} {
      set i 0
      foreach stretch $::stretches {
        lassign $stretch sy orient origin site lo hi
        set d [distance $stretch $x $y]
        if {$d <= $limit && $hi - $lo >= $width + $site && ($best eq {} || $d < [lindex $best 0])} {
          set want [expr {min(max($x - $width / 2, $lo), $hi - $width)}]
          set px [expr {$origin + int(ceil(double($want - $origin) / $site)) * $site}]
          if {$px + $width > $hi} { incr px -$site }
          if {$px >= $lo} { set best [list $d $i $px] }
        }
        incr i
      }
      if {$best ne {}} { lappend near [list [lindex $best 0] [lindex $best 1]] }
    }
    if {$best eq {}} { error "spare: no room for $name $role near [um $x] [um $y]" }
    lassign $best d i px
    lassign [lindex $::stretches $i] sy orient origin site lo hi
    set inst [odb::dbInst_create $::block $master ${name}_$role]
    $inst setOrient $orient
    $inst setLocation $px $sy
    $inst setPlacementStatus PLACED
    lappend placed $inst
    # The stretch is split around the new cell.
    set rest {}
    if {$px > $lo} { lappend rest [list $sy $orient $origin $site $lo $px] }
    if {$px + $width < $hi} { lappend rest [list $sy $orient $origin $site [expr {$px + $width}] $hi] }
    set ::stretches [lreplace $::stretches $i $i {*}$rest]
    set near [lsort -integer -index 0 [lmap item $near {
      set j [lindex $item 1]
      if {$j == $i} continue
      if {$j > $i} { incr j [expr {[llength $rest] - 1}] }
      list [lindex $item 0] $j
    }]]
    for {set k 0} {$k < [llength $rest]} {incr k} {
      lappend near [list [distance [lindex $rest $k] $x $y] [expr {$i + $k}]]
    }
    set near [lsort -integer -index 0 $near]
  }

  # Ties: each input of the cluster, in order, on the next tie cell's net, eight to a net.
  set nets {}
  foreach inst $placed {
    if {[[$inst getMaster] getName] eq $::tie_cell} {
      set net [odb::dbNet_create $::block "${name}_lo[llength $nets]"]
      [$inst findITerm L_LO] connect $net
      lappend nets $net
    }
  }
  set k 0
  foreach inst $placed {
    if {[[$inst getMaster] getName] eq $::tie_cell} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      $iterm connect [lindex $nets [expr {$k / $::tie_fanout}]]
      incr k
    }
  }
  # No repair may move, resize, use or rewire them.
  foreach inst $placed { $inst setDoNotTouch 1 }
  foreach net $nets { $net setDoNotTouch 1 }

  # The cluster's centre is that of the box around its cells.
  set lx {}; set ly {}; set ux {}; set uy {}
  foreach inst $placed {
    set box [$inst getBBox]
    set lx [expr {$lx eq {} ? [$box xMin] : min($lx, [$box xMin])}]
    set ly [expr {$ly eq {} ? [$box yMin] : min($ly, [$box yMin])}]
    set ux [expr {$ux eq {} ? [$box xMax] : max($ux, [$box xMax])}]
    set uy [expr {$uy eq {} ? [$box yMax] : max($uy, [$box yMax])}]
  }
  lappend ::clusters [list $name [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}] $lx $ly $ux $uy $why]
  return 1
}

set cluster_width 0
foreach entry $cells { incr cluster_width [[lindex $entry 1] getWidth] }
puts [format "spare: a cluster is %d cells (%d ties for %d inputs), %.1f um of row" \
  [llength $cells] $ties $inputs [um $cluster_width]]

global_route -start_incremental

# The checkerboard lattice: rows `pitch` apart, points 2 `pitch` apart in a row and shifted by `pitch`
# from one row to the next. The Manhattan circles of radius `pitch` around its points tile the plane, so
# every point between its first and last row is within `pitch` of one. The rows start at the bottom of the
# logic band, the rows that run the core's full width between the macro rows, and the last one lies on its
# top; a point past the core's east edge moves onto it. The pitch is less than the reach by the room that
# a cluster takes around its point.
set pitch [expr {round(($reach - $cluster_margin) * $dbu)}]
set band_ly {}
set band_uy {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin] || [$box xMax] < [$core xMax]} continue
  set band_ly [expr {$band_ly eq {} ? [$box yMin] : min($band_ly, [$box yMin])}]
  set band_uy [expr {$band_uy eq {} ? [$box yMax] : max($band_uy, [$box yMax])}]
}
puts [format "spare: logic band from y = %.2f to %.2f um" [um $band_ly] [um $band_uy]]
set rows {}
for {set y $band_ly} {$y < $band_uy} {incr y $pitch} { lappend rows $y }
if {[lindex $rows end] < $band_uy - $pitch / 4} { lappend rows $band_uy }
set j 0
foreach y $rows {
  for {set x [expr {[$core xMin] + ($j % 2) * $pitch}]} {$x < [$core xMax] + $pitch} {incr x [expr {2 * $pitch}]} {
    place_cluster [expr {min($x, [$core xMax])}] $y lattice
  }
  incr j
}
puts "spare: [llength $clusters] clusters on the lattice"

# Coverage: the standard cell farthest from every cluster gets one of its own, until none is beyond reach.
set points {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
}
# Each point keeps its distance to the nearest cluster so far.
proc nearest {point} {
  lassign $point x y
  set near {}
  foreach cluster $::clusters {
    lassign $cluster name cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$near eq {} || $d < $near} { set near $d }
  }
  return $near
}
set distances [lmap point $points { nearest $point }]
proc farthest {} {
  set worst 0
  set i 0
  foreach d $::distances {
    if {$d > [lindex $::distances $worst]} { set worst $i }
    incr i
  }
  return [list [lindex $::distances $worst] {*}[lindex $::points $worst]]
}
proc closer {} {
  lassign [lindex $::clusters end] name cx cy
  set ::distances [lmap point $::points d $::distances {
    lassign $point x y
    expr {min($d, abs($cx - $x) + abs($cy - $y))}
  }]
}
while {1} {
  lassign [farthest] d x y name
  if {[um $d] <= $reach} break
  puts [format "spare: %s at %.1f um from every cluster" $name [um $d]]
  if {![place_cluster $x $y coverage]} { error "spare: no room for a cluster near $name" }
  closer
}
set lattice_and_coverage [llength $clusters]

# Extra clusters at the registers of the likely logic.
foreach {patterns count} $likely {
  set sx 0; set sy 0; set n 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
        set box [$inst getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
        incr n
        break
      }
    }
  }
  if {$n == 0} { error "spare: no register matches $patterns" }
  for {set k 0} {$k < $count} {incr k} {
    if {![place_cluster [expr {$sx / $n}] [expr {$sy / $n}] [lindex $patterns 0]]} { error "spare: no room beside $patterns" }
    closer
  }
}

# LEGALITY
# Every other cell is locked while the legalizer checks the spares' places, which it should leave as
# they are.
set moved 0
set before {}
set locked {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend before $inst [$inst getLocation]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach {inst location} $before { if {[$inst getLocation] ne $location} { incr moved } }
check_placement
global_route -end_incremental

# REPORT
lassign [farthest] far_d far_x far_y far_name
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spare_cells
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set spare_nets 0
foreach net [$block getNets] { if {[string match spare_* [$net getName]]} { incr spare_nets } }
set span 0.0
set file [open $build/spare_clusters.txt w]
foreach cluster $clusters {
  lassign $cluster name cx cy lx ly ux uy why
  set span [expr {max($span, [um [expr {$ux - $lx + $uy - $ly}]])}]
  puts $file [format "%s %.2f %.2f %.1f x %.1f um %s" $name [um $cx] [um $cy] [um [expr {$ux - $lx}]] [um [expr {$uy - $ly}]] $why]
}
close $file
puts [format "spare: %d clusters (%d lattice and coverage, %d beside the likely logic), %d cells, %d nets, %.0f um2" \
  [llength $clusters] $lattice_and_coverage [expr {[llength $clusters] - $lattice_and_coverage}] $spare_cells $spare_nets $spare_area]
puts [format "spare: farthest cell %s at %.1f um from the nearest cluster's centre; largest cluster box %.1f um (width + height); %d spares moved by the legalizer" \
  $far_name [um $far_d] $span $moved]

estimate_parasitics -global_routing
puts [format "spare: setup worst slack (slow) %.3f ns, hold worst slack (fast) %.3f ns" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]

# The routing stage routes the new nets from here.
save_stage 1_eco_edit
