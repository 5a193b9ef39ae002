# ROUTED REPORT
# The routed report of flow/, which fails on any register clock pin without a clock. The spare
# flops' clock pins are tied low, so they are the one finding allowed here, and only while every line of
# the clock check names a spare flop's clock pin.
set ::env(REPORT_STAGE) 6_final
if {![catch {source flow/report_place.tcl}]} { exit 0 }

set stream [open $build/6_final.setup]
set lines [split [string trim [read $stream]] \n]
close $stream
set unclocked 0
set other {}
foreach line $lines {
  if {[regexp {^Warning: There are ([0-9]+) unclocked register/latch pins\.$} $line -> count]} {
    set unclocked $count
  } elseif {![regexp {^  spare_[0-9]+_s?ff[0-9]+/CLK$} $line]} {
    lappend other $line
  }
}
set report [open $build/6_final.rpt a]
set listed [expr {[llength $lines] - 1 - [llength $other]}]
set rest [lsearch -all -inline -not -glob $faults "check_setup: *"]
if {[llength $other] || [llength $rest] || $unclocked == 0 || $listed != $unclocked} {
  say "spare report: findings beyond the spare flops' clock pins"
  foreach line [concat $rest $other] { say "  $line" }
  close $report
  error "spare report: [expr {[llength $rest] + [llength $other]}] faults"
}
say "spare report: the $unclocked unclocked register pins are all spare flops' clock pins, tied low"
close $report
