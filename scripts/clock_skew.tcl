set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memory RM_IHPSG13_1P_512x16_c2_bm_bist
set corner slow
if {[info exists ::env(SKEW_CORNER)]} { set corner $::env(SKEW_CORNER) }

# Every register must arrive within 0.3 ns of its clock's mean, the bound the plan sets for the west port
# registers.
set limit 0.3
if {[info exists ::env(SKEW_LIMIT)]} { set limit $::env(SKEW_LIMIT) }

# PORT REGISTER LIMITS
# The insertion delay and spread that the chip is given, read from the interface document, section Clock
# latency, so that the check follows the figures the chip sees.
set interface doc/interface.rst
if {[info exists ::env(SKEW_INTERFACE)]} { set interface $::env(SKEW_INTERFACE) }
set file [open $interface]
set document [read $file]
close $file
if {![regexp -line "^$corner\\s+(\[0-9.\]+) ns\\s+(\[0-9.\]+) ns\\s*\$" $document -> insertion(clk) insertion(aclk)]
    || ![regexp {port registers stay within\s+(\d+) ps} $document -> spread]} {
  puts "clock tree: FAULT $interface gives no insertion delay at the $corner corner or no port register spread"
  exit 1
}
set spread [expr {$spread / 1000.0}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/lef/$memory.lef
set conditions [dict get {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}} $corner]
read_liberty $platform/lib/sg13g2_stdcell_${corner}_[lindex $conditions 0].lib
read_liberty $srams/lib/${memory}_${corner}_[lindex $conditions 1].lib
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
# The latest rising arrival at each register's clock pin, with the constraints' late derate. Sinks are
# grouped by clock port and gating level, and the macros' clock pins form a group of their own.
array set arrivals {}
array set depth {}
set faults {}
set spares 0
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

  # Spare flops are held off the tree, with the clock tied low by a tie cell of their own cluster.
  set register [$inst getName]
  set source [$block findInst $root]
  if {$source ne "NULL" && [regexp {^sg13g2_tie} [[$source getMaster] getName]]} {
    if {[regexp {^(spare_\d+_)} $register -> cluster] && [string match $cluster* $root]} {
      incr spares
    } else {
      lappend faults "$register has its clock tied by $root"
    }
    continue
  }
  # A spare flop that a metal-only fix uses drives a net, and joins the tree like any register.
  if {[string match spare_* $register] && ($pin ne "CLK" || [[$inst findITerm Q] getNet] eq "NULL")} {
    lappend faults "spare flop $register is clocked from $root"
    continue
  }
  if {![info exists depth($root)] || $buffers > $depth($root)} { set depth($root) $buffers }
  if {$level eq ""} { set level $gates }
  set arrival [get_property [get_pins $register/$pin] arrival_max_rise]
  lappend arrivals($root,$level) $arrival
}

say "clock tree: $parasitics, $corner corner, limit $limit ns from each clock's register mean"
say "clock tree: $spares spare flops off the tree, their clocks tied low"
say [format "%-6s %-6s %6s %9s %9s %9s %9s" clock level sinks min_ns mean_ns max_ns spread_ns]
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

# PORT REGISTERS
# The first registers behind the data inputs and the last ones before the outputs, clk's at the fe_ and
# uc_ ports and aclk's at the AXI ports, against the insertion delay and spread given to the chip.
say ""
say [format "%-6s %-8s %6s %9s %9s %9s %9s" clock ports sinks min_ns mean_ns max_ns limit_ns]
foreach {clock patterns} {clk {fe_* uc_*} aclk {s_axi_*}} {
  set registers {}
  foreach pattern $patterns {
    foreach pin [concat [get_fanout -from [get_ports -quiet $pattern] -endpoints_only -flat] \
                   [get_fanin -to [get_ports -quiet $pattern] -startpoints_only -flat]] {
      lappend registers [regsub {/[^/]*$} [get_full_name $pin] {}]
    }
  }
  set latencies {}
  foreach register [lsort -unique $registers] {
    set pin [get_pins -quiet $register/CLK]
    if {$pin eq ""} continue
    lappend latencies [list [get_property $pin arrival_max_rise] $register]
  }
  if {![llength $latencies]} {
    lappend faults "no port register of $clock found at [join $patterns {, }]"
    continue
  }
  set values [lmap arrival $latencies { lindex $arrival 0 }]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  set early [lindex [lsort -real -index 0 $latencies] 0]
  set late [lindex [lsort -real -index 0 $latencies] end]
  say [format "%-6s %-8s %6d %9.3f %9.3f %9.3f %9.3f" $clock [join $patterns ,] [llength $values] \
    [lindex $early 0] $mean [lindex $late 0] $insertion($clock)]
  if {[lindex $late 0] > $insertion($clock)} {
    lappend faults [format "%s port register %s at %.3f ns, over the insertion delay of %.1f ns" $clock \
      [lindex $late 1] [lindex $late 0] $insertion($clock)]
  }
  foreach arrival [list $early $late] {
    if {abs([lindex $arrival 0] - $mean) > $spread} {
      lappend faults [format "%s port register %s %+.3f ns from the port registers' mean, beyond %.3f ns" $clock \
        [lindex $arrival 1] [expr {[lindex $arrival 0] - $mean}] $spread]
    }
  }
  say [format "clock tree: %s port registers within %.3f ns of their mean (limit %.3f ns)" $clock \
    [expr {max([lindex $late 0] - $mean, $mean - [lindex $early 0])}] $spread]
}

foreach fault $faults { say "clock tree: FAULT $fault" }
say [expr {[llength $faults] ? "CLOCK TREE FAIL" : "CLOCK TREE PASS"}]
close $report
if {[llength $faults]} { exit 1 }
