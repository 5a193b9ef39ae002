# openroad -no_init -exit scripts/clock_skew.tcl, with SKEW_DEF, SKEW_REPORT and, when extracted, SKEW_SPEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memory RM_IHPSG13_1P_512x16_c2_bm_bist

# Every register must arrive within 0.3 ns of its clock's mean, the bound the plan sets for the west port
# registers.
set limit 0.3
if {[info exists ::env(SKEW_LIMIT)]} { set limit $::env(SKEW_LIMIT) }

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/lef/$memory.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/lib/${memory}_slow_1p08V_125C.lib
read_def $::env(SKEW_DEF)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  set parasitics "extracted ($::env(SKEW_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# With a SPEF read, a pin's arrival property crashes OpenROAD unless timing was updated first.
report_worst_slack -max

set block [ord::get_db_block]
set report [open $::env(SKEW_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

# CLOCK PATHS
# Each sink's clock net is followed back through buffers, inverters and delay cells to a clock port; the
# gating cells passed on the way give its level.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc clock_path {net} {
  set gates 0
  set buffers 0
  while {1} {
    if {[llength [$net getBTerms]] > 0} { return [list [[lindex [$net getBTerms] 0] getName] $gates $buffers] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list undriven $gates $buffers] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_slgcp_} $master]} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] $gates $buffers]
    }
  }
}

# INSERTION DELAY
# The latest rising arrival at each register's clock pin at the slow corner, with the constraints' late
# derate. Sinks are grouped by clock port and gating level, and the macros' clock pins form a group of
# their own.
array set arrivals {}
array set depth {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set pin A_CLK
    set level macro
  } elseif {[regexp {^sg13g2_s?df} $name]} {
    set pin CLK
    set level ""
  } else {
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} continue
  lassign [clock_path $net] root gates buffers
  if {![info exists depth($root)] || $buffers > $depth($root)} { set depth($root) $buffers }
  if {$level eq ""} { set level $gates }
  set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  lappend arrivals($root,$level) $arrival
}

say "clock tree: $parasitics, slow corner, limit $limit ns from each clock's register mean"
say [format "%-6s %-6s %6s %9s %9s %9s %9s" clock level sinks min_ns mean_ns max_ns spread_ns]
set faults {}
foreach root [lsort -unique [lmap key [array names arrivals] { lindex [split $key ,] 0 }]] {
  set registers {}
  foreach key [lsort [array names arrivals $root,*]] {
    if {![string match *,macro $key]} { lappend registers {*}$arrivals($key) }
  }
  set mean [expr {[llength $registers] ? [tcl::mathop::+ 0.0 {*}$registers] / [llength $registers] : 0.0}]
  foreach key [lsort [array names arrivals $root,*]] {
    set values $arrivals($key)
    set level [lindex [split $key ,] 1]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    say [format "%-6s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $root $level [llength $values] $low \
      [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
    if {$level eq "macro"} continue
    foreach value [list $low $high] {
      if {abs($value - $mean) > $limit} {
        lappend faults [format "%s level %s: a register %.3f ns from the mean %.3f ns" $root $level [expr {$value - $mean}] $mean]
        break
      }
    }
  }
  if {[llength $registers]} {
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    say [format "%-6s %-6s %6d %9.3f %9.3f %9.3f %9.3f  (up to %d buffers deep)" $root registers [llength $registers] \
      $low $mean $high [expr {$high - $low}] $depth($root)]
  }
  set means($root) $mean
  if {$depth($root) == 0} { lappend faults "$root reaches its registers through no buffer: no clock tree" }
}
if {[info exists means(clk)] && [info exists means(aclk)]} {
  say [format "clock tree: aclk registers' mean arrival minus clk registers' %.3f ns" [expr {$means(aclk) - $means(clk)}]]
}
foreach fault $faults { say "clock tree: FAULT $fault" }
close $report
if {[llength $faults]} { exit 1 }
