source flow/setup.tcl
load_stage 2_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
# The macros' VDD! and VDDARRAY! both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows join TopMetal1 straps that run north-south to the die edge, where the chip
# grid feeds them. TopMetal2 belongs to the chip and stays empty.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 100.0 -offset 20.0 -spacing 44.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAMs' supply pins run north-south on Metal4 (VDD! and VSS! over the whole height, VDDARRAY! away
# from the pin edge), so Metal5 straps across each macro join them with Via4 and reach TopMetal1 above.
define_pdn_grid -name sram -macro -cells $memory -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0 -spacing 7.8
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# FEED POINTS
# Five taps on each rail at each of the north and south die edges, on TopMetal1 straps spread across the
# width. They are the sources that sign-off's drop analysis feeds.
set sources [open $build/power_sources.toml w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set straps [lsort -real -index 0 $straps]
  set count [llength $straps]
  if {$count < 5} { error "pdn: $net_name has only $count TopMetal1 straps" }
  set points {}
  foreach k {0 1 2 3 4} {
    lassign [lindex $straps [expr {round($k * ($count - 1) / 4.0)}]] x bottom top
    lappend points [format {["TopMetal1", %.2f, %.2f]} $x [expr {$top - 1.0}]]
    lappend points [format {["TopMetal1", %.2f, %.2f]} $x [expr {$bottom + 1.0}]]
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

save_stage 2_pdn
