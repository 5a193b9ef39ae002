source flow/setup.tcl
load_stage 3_detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# MACRO CLOCKS
# Each SRAM asks the tree for its clock 0.6 ns ahead of the registers, which the tree builds as skew, and
# its clock buffer below takes 0.1 ns of that back. Input hold at the macro is long against a register's clock
# to output, and the read path gains the same time.
set macros {}
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  lappend macro_clocks {*}[get_pins $name/A_CLK] {*}[get_pins $name/A_BIST_CLK]
}
puts "cts: [llength $macros] macros, [llength $macro_clocks] macro clock pins"
set_clock_latency -0.6 $macro_clocks

# CLOCK TREES
# The library's fanout limit of 8 binds the tree too. Buffers of up to eight times drive are enough for
# eight loads, and the larger ones cost internal power in every cycle.
# The router's own options, such as the one that builds the latencies above as skew, come from tools/.
set tree_options {}
if {[info exists ::env(CTS_OPTIONS)]} { set tree_options $::env(CTS_OPTIONS) }
clock_tree_synthesis -sink_clustering_size 8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 {*}$tree_options
unset_clock_latency $macro_clocks

# A gating cell alone gives A_CLK about 0.14 ns of slew at the slow corner, and the SRAM's input hold
# grows with it. A buffer beside each macro's clock pins keeps that edge under 0.1 ns.
foreach inst $macros {
  set pin [$inst findITerm A_CLK]
  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  set side [expr {2 * $y < [$box yMin] + [$box yMax] ? -1 : 1}]
  set place [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 22.0 * $side}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$pin getNet] -location $place -buffer_name macro_clock -net_name macro_clock
}

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

# ACLK ROOT
# aclk has a small tree of its own, which would clock its registers about a tree's depth ahead of clk's.
# Delay cells at its root bring its mean arrival to clk's, so that paths between the two see little skew.
set aclk_net [[$block findBTerm aclk] getNet]
lassign [[$block findBTerm aclk] getFirstPinLocation] found pin_x pin_y
set place [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 15.0}]]
set clk_mean [mean_clock_arrival clk slow]

# ACLK_LEAD (ns) leaves aclk's registers that much ahead of clk's at this estimate, for a floorplan whose
# extracted aclk tree comes out later against clk's than the estimate says.
set aclk_lead 0.0
if {[info exists ::env(ACLK_LEAD)] && $::env(ACLK_LEAD) ne ""} { set aclk_lead $::env(ACLK_LEAD) }
proc aclk_gap {} {
  estimate_parasitics -placement
  expr {$::clk_mean - [mean_clock_arrival aclk slow] - $::aclk_lead}
}
set gap [aclk_gap]
puts [format "cts: aclk registers %.3f ns ahead of clk's at the slow corner" [expr {$gap + $aclk_lead}]]

# Largest cells first. A cell that would put aclk more than 50 ps behind clk comes out again.
foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
  while {$gap > 0.05} {
    insert_buffer -net $aclk_net -buffer_cell $cell -location $place -buffer_name aclk_delay -net_name aclk_delayed
    set next [aclk_gap]
    if {$next > -0.05} {
      set gap $next
      continue
    }
    set inst [[lindex [$aclk_net getITerms] 0] getInst]
    set delayed [[$inst findITerm X] getNet]
    foreach iterm [$delayed getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $aclk_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $delayed
    set gap [aclk_gap]
    break
  }
}
puts [format "cts: aclk registers %.3f ns ahead of clk's at the slow corner after the delay cells" [expr {$gap + $aclk_lead}]]
read_sdc constraints/flow.sdc

set ahead {}
foreach pin $macro_clocks {
  if {![string match */A_CLK [get_full_name $pin]]} continue
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late
  lappend ahead [format %.2f [expr {$clk_mean - ($early + $late) / 2}]]
}
puts "cts: SRAM clocks ahead of clk's registers at the slow corner by [lsort -real $ahead] ns"
save_stage 4_1_cts

# TIMING REPAIR
# Both corners are loaded: setup is mended at the slow one and hold at both. The SRAMs' inputs need the
# hold margin.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

estimate_parasitics -placement
puts [format "cts: setup worst slack (slow) %.3f ns, total %.3f ns" [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
puts [format "cts: hold worst slack %.3f ns (fast), %.3f ns (slow)" [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
report_clock_skew > $build/4_cts.skew

save_stage 4_cts
