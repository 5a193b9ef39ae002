source flow/setup.tcl

# The placed design by default; REPORT_STAGE=6_final reports the routed one, without timing.
set stage 3_detail_place
if {[info exists ::env(REPORT_STAGE)]} { set stage $::env(REPORT_STAGE) }
load_stage $stage

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $build/$stage.rpt w]
proc say {text} {
  puts $text
  puts $::report $text
}

# TIMING
# Ideal clocks at the slow corner, with the constraints' 5% derate and 250 ps of setup uncertainty.
if {$stage eq "3_detail_place"} {
  estimate_parasitics -placement
  say [format "setup worst slack (slow): %.3f ns" [sta::worst_slack -max -scene slow]]
  say [format "setup total negative slack (slow): %.3f ns" [sta::total_negative_slack -max -scene slow]]
  say [format "hold worst slack (fast, ideal clocks): %.3f ns" [sta::worst_slack -min -scene fast]]
  report_checks -path_delay max -scene slow -group_path_count 5 -format end > $build/$stage.paths
  report_checks -path_delay max -scene slow -group_path_count 3 >> $build/$stage.paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/$stage.paths
}

# UTILIZATION
# Fill cells carry no logic and are left out; the flow places no decap cells.
proc is_fill {master} {
  string match sg13g2_fill_* [$master getName]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_fill $master]} continue
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
say [format "instances: %d cells, %.0f um2 of cells, %.0f um2 of macros" $cells $cell_area $macro_area]
say [format "utilization: %.1f%% of the core (cells and macros)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# REGION DENSITIES
# Cell area over row area in tiles of about 250 um square.
set tile 250.0
set columns [expr {max(1, round([$core dx] / $dbu / $tile))}]
set lines [expr {max(1, round([$core dy] / $dbu / $tile))}]
set width [expr {double([$core dx]) / $columns}]
set height [expr {double([$core dy]) / $lines}]
array set used {}
array set free {}
for {set i 0} {$i < $columns * $lines} {incr i} {
  set used($i) 0.0
  set free($i) 0.0
}
proc tile_of {x y} {
  set column [expr {min($::columns - 1, max(0, int(($x - [$::core xMin]) / $::width)))}]
  set line [expr {min($::lines - 1, max(0, int(($y - [$::core yMin]) / $::height)))}]
  expr {$line * $::columns + $column}
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [expr {[[$row getSite] getWidth]}]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {$site * 50}]} {
    set span [expr {min($site * 50, [$box xMax] - $x)}]
    set i [tile_of [expr {$x + $span / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set free($i) [expr {$free($i) + $span * double([$box dy])}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $master]} continue
  set box [$inst getBBox]
  set i [tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set used($i) [expr {$used($i) + double([$box dx]) * [$box dy]}]
}
say "density by tile (%, north at the top, '-' where no rows):"
set densest 0.0
for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
  set text ""
  for {set column 0} {$column < $columns} {incr column} {
    set i [expr {$line * $columns + $column}]
    if {$free($i) <= 0} {
      append text [format "%5s" -]
      continue
    }
    set density [expr {100.0 * $used($i) / $free($i)}]
    set densest [expr {max($densest, $density)}]
    append text [format "%5.0f" $density]
  }
  say $text
}
say [format "densest tile: %.0f%%" $densest]

# REGISTERS BY UNIT
# Centre and spread of each unit's flops, by the unit instance that begins their names.
array set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit] || $unit eq [$inst getName]} { set unit (top) }
  lassign [$inst getLocation] x y
  lappend flops($unit) [list $x $y]
}
say [format "%-16s %6s %8s %8s %8s %8s" unit flops x_um y_um x_span y_span]
foreach unit [lsort [array names flops]] {
  set xs [lsort -integer [lmap point $flops($unit) { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $flops($unit) { lindex $point 1 }]]
  set n [llength $xs]
  say [format "%-16s %6d %8.0f %8.0f %8.0f %8.0f" $unit $n \
    [expr {[lindex $xs [expr {$n / 2}]] / $dbu}] [expr {[lindex $ys [expr {$n / 2}]] / $dbu}] \
    [expr {([lindex $xs end] - [lindex $xs 0]) / $dbu}] [expr {([lindex $ys end] - [lindex $ys 0]) / $dbu}]]
}

# CHECKS
# The stage fails on an unconstrained endpoint or port, an illegal or misplaced macro, or a supply pin off
# the grid. Constraints that match nothing are found in the stage logs by make.
set faults {}
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops \
  > $build/$stage.setup
set stream [open $build/$stage.setup]
set text [read $stream]
close $stream
if {[regexp {Warning} $text]} { lappend faults "check_setup: [lindex [split [string trim $text] \n] 0]" }

if {[catch {check_placement -verbose} message]} { lappend faults "check_placement: $message" }

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net" }
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend faults "check_power_grid $net: $message" }
}

foreach fault $faults { say "FAULT $fault" }
say "checks: [llength $faults] faults"
close $report
if {[llength $faults]} { error "report_place: [llength $faults] faults" }
