# openroad -no_init -exit scripts/power.tcl, with POWER_DEF, POWER_ACTIVITY (workload=file.saif ...),
# POWER_SCOPE, POWER_REPORT and, when extracted, POWER_SPEF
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
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted ($::env(POWER_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CLOCKS
# Before the tree each clock port drives thousands of pins on one net, whose slew would swamp the
# registers' internal power, so the clocks stay ideal until a tree exists.
set block [ord::get_db_block]
set treed 1
foreach port {clk aclk} {
  if {[llength [[[$block findBTerm $port] getNet] getITerms]] > 64} { set treed 0 }
}
if {$treed} {
  set_propagated_clock [all_clocks]
  set clocks "propagated"
} else {
  set clocks "ideal (no clock tree yet)"
}

set report [open $::env(POWER_REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}

# WORKLOADS
# Standard-cell power is the total less the macros' share; the activity of each workload covers only its
# steady window, which the simulation's activity file starts at. Every pin must take its activity from
# its workload's own file, or the figures would rest on the tool's guesses or on the workload read
# before. A workload that is missing or cannot be read is a fault, never a skipped budget.
set groups {Sequential Combinational Clock Macro Pad Total}
set needed {workload_full workload_track workload_idle}
set faults {}
array set power {}
array set units {}
array set files {}
foreach entry $::env(POWER_ACTIVITY) {
  lassign [split $entry =] workload file
  set files($workload) $file
}
set workloads {}
set read 0
foreach workload $needed {
  if {![info exists files($workload)]} {
    lappend faults "power: no activity file for $workload"
    continue
  }
  set file $files($workload)
  if {![file readable $file] || [file size $file] == 0} {
    lappend faults "power: the activity file of $workload ($file) is missing or empty"
    continue
  }

  # Activities stay from the workload read before, so they are cleared first. The tool clears no output
  # or clock port (87 pins), so those count for a later workload with the activity of the one before.
  if {$read} {
    unset_power_activity -pins [get_pins -hierarchical *]
    unset_power_activity -input_ports [all_inputs -no_clocks]
  }
  set read 1
  if {[catch { read_saif -scope $::env(POWER_SCOPE) $file } error]} {
    lappend faults "power: $workload: $file cannot be read ([string trim $error])"
    continue
  }
  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    lappend faults "power: $workload: the annotation report cannot be read: [string trim $annotation]"
    continue
  }
  set pins [expr {$annotated + $missing}]
  say [format "power: %s annotates %d of %d pins (%.2f%%) from %s" $workload $annotated $pins \
    [expr {100.0 * $annotated / max($pins, 1)}] $file]
  if {$missing > 0} {
    lappend faults "power: $workload: $missing pins without activity from $file"
    continue
  }
  set values [sta::design_power [sta::cmd_scene]]
  foreach group $groups index {1 2 3 4 5 0} {
    set power($workload,$group) [lindex $values [expr {$index * 4 + 3}]]
  }
  set power($workload,cells) [expr {$power($workload,Total) - $power($workload,Macro) - $power($workload,Pad)}]
  foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    set unit [lindex [split [get_full_name $cell] .] 0]
    if {![string match u_* $unit] || $unit eq [get_full_name $cell]} { set unit (unnamed) }
    if {![info exists units($workload,$unit)]} { set units($workload,$unit) 0.0 }
    set units($workload,$unit) [expr {$units($workload,$unit) + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  lappend workloads $workload
}

say "power: typical corner, clocks $clocks, parasitics $parasitics, in mW"
say [format "%-16s %10s %13s %8s %8s %10s" workload sequential combinational clock macros "std cells"]
foreach workload $workloads {
  say [format "%-16s %10.3f %13.3f %8.3f %8.3f %10.3f" $workload \
    [expr {1e3 * $power($workload,Sequential)}] [expr {1e3 * $power($workload,Combinational)}] \
    [expr {1e3 * $power($workload,Clock)}] [expr {1e3 * $power($workload,Macro)}] [expr {1e3 * $power($workload,cells)}]]
}

# BY UNIT
# Standard cells by the unit instance that begins their names. Most of synthesis's logic cells carry no
# unit name and are summed apart, with the few registers of the top level.
say ""
say [format "%-18s %s" unit [join [lmap workload $workloads { format %16s $workload }] ""]]
foreach unit [lsort -unique [lmap key [array names units] { lindex [split $key ,] 1 }]] {
  set row [format "%-18s" $unit]
  foreach workload $workloads {
    set value [expr {[info exists units($workload,$unit)] ? 1e3 * $units($workload,$unit) : 0.0}]
    append row [format "%16.3f" $value]
  }
  say $row
}
say ""

# BUDGETS
# Each budget has the key under which signoff/pending may list its miss.
foreach {workload limit key} {workload_idle 15.0 power_idle workload_track 50.0 power_tracking} {
  if {![info exists power($workload,cells)] || ![info exists power(workload_full,cells)]} {
    lappend faults "$key: no figure for $workload or workload_full, so the budget cannot be judged"
    continue
  }
  set ratio [expr {100.0 * $power($workload,cells) / $power(workload_full,cells)}]
  set verdict [expr {$ratio <= $limit ? "met" : "MISSED"}]
  if {$ratio > $limit} { lappend faults [format "%s: %s takes %.1f%% of full-load power, over its budget of %.0f%%" $key $workload $ratio $limit] }
  say [format "power: %s / workload_full = %.1f%% of standard-cell power (limit %.0f%%), %s" $workload $ratio $limit $verdict]
}
foreach fault $faults { say "power: FAULT $fault" }
say [expr {[llength $faults] ? "POWER FAIL" : "POWER PASS"}]
close $report
if {[llength $faults]} { exit 1 }
