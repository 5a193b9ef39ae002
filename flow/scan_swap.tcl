source flow/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { error "scan_swap: no net scan_en" }

# FLOPS
# Each sg13g2_dfrbpq_1 is replaced by sg13g2_sdfrbpq_1 under the same name, with D, CLK, RESET_B and Q as
# before and SCE on scan_en. SCD reads the flop's own Q until the chains are stitched after placement, so
# that no pin floats and shift holds the state.
set plain [$db findMaster sg13g2_dfrbpq_1]
set scan [$db findMaster sg13g2_sdfrbpq_1]
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $plain} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SCE] connect $scan_en
  [$flop findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "scan_swap: $swapped flops now scan flops"

# CLOCK GATES
# Gates that synthesis inferred have SCE tied low; shift needs every gate open. A gate that clocks only
# macros keeps its tie, because the SRAM wrappers hold the macro clock shut in shift.
proc clocks_macros_only {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { return 0 }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![[[$iterm getInst] getMaster] isBlock]} { return 0 }
    incr loads
  }
  return [expr {$loads > 0}]
}

set gates 0
set kept 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[clocks_macros_only $inst]} {
    incr kept
    continue
  }
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if {$net eq $scan_en} continue
  $sce disconnect
  $sce connect $scan_en
  if {$net ne "NULL"} { lappend ties $net }
  incr gates
}
puts "scan_swap: $gates clock gates moved to scan_en, $kept macro clock gates left tied low"

# Tie cells left without loads go with their nets.
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers { odb::dbInst_destroy $driver }
    odb::dbNet_destroy $net
  }
}

save_stage 2_scan_swap
