source flow/setup.tcl
load_stage 3_global_place

set block [ord::get_db_block]
set chain_count 16
set async_inputs {rst_n aresetn mbist_en}

# Follows a net back through buffers, inverters and clock gates to the port or register output that
# drives it.
proc source_of {net} {
  global sources
  if {[info exists sources($net)]} { return $sources($net) }
  set found ""
  foreach bterm [$net getBTerms] { set found [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
      set input [expr {[string match *slgcp* $master] ? "CLK" : "A"}]
      set found [source_of [[$inst findITerm $input] getNet]]
    } else {
      set found [$inst getName]
    }
  }
  set sources($net) $found
  return $found
}

# FLOPS BY CLOCK
# A chain never changes clock, so clk and aclk flops get chains of their own, shared out by their counts.
array set domain_flops {}
set total 0
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  set clock [source_of [[$inst findITerm CLK] getNet]]
  lappend domain_flops($clock) $inst
  incr total
  # A synchronizer's first stage takes an outside input at D, or at its reset in the SRAM power-up hold.
  if {[source_of [[$inst findITerm D] getNet]] in $async_inputs
      || [source_of [[$inst findITerm RESET_B] getNet]] in $async_inputs} {
    lappend first_stages $inst
  }
}
set domains [lsort -command {apply {{a b} {
  expr {[llength $::domain_flops($b)] - [llength $::domain_flops($a)]}
}}} [array names domain_flops]]
foreach clock $domains {
  if {$clock ni {clk aclk}} { error "scan_stitch: flops clocked from $clock, which is no clock port" }
}

set shares {}
set left $chain_count
foreach clock [lrange $domains 1 end] {
  set share [expr {max(1, round(double($chain_count) * [llength $domain_flops($clock)] / $total))}]
  dict set shares $clock $share
  incr left -$share
}
dict set shares [lindex $domains 0] $left

# CHAINS BY LOCATION
# A domain's flops are cut into vertical strips of equal count, one a chain. Each chain climbs the west
# half of its strip and comes back down the east half, so that it starts and ends near the scan pins on
# the south edge. A synchronizer's first stage never ends a chain, where it would also drive scan_out.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $inst $x $y]
}

# A flop whose clear is tied off holds an unknown value after reset, and at the end of a chain it would
# leave scan_out unknown in functional mode: such a flop never ends a chain either.
proc reset_tied {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set chains {}
foreach clock [lreverse $domains] {
  set flops [lsort -integer -index 1 [lmap inst $domain_flops($clock) { location $inst }]]
  set count [dict get $shares $clock]
  set size [expr {double([llength $flops]) / $count}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $flops [expr {round($strip * $size)}] [expr {round(($strip + 1) * $size) - 1}]]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set chain [lmap entry [concat $up $down] { lindex $entry 0 }]
    set turns 0
    while {[lindex $chain end] in $first_stages || [reset_tied [lindex $chain end]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
      if {[incr turns] > [llength $chain]} { error "scan_stitch: no flop with a reset can end a chain on $clock" }
    }
    lappend chains $clock $chain
  }
}

# STITCHING
set index 0
foreach {clock chain} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $chain {
    set scd [$flop findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # scan_out was tied low until now: its tie cell goes and the last flop drives the port.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
    }
    if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
  }
  puts [format "scan_stitch: chain %2d on %-4s %5d flops" $index $clock [llength $chain]]
  incr index
}

save_stage 3_scan_stitch
write_verilog $build/3_scan_stitch.v
