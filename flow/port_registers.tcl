set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT GROUPS
# Test, clock and BIST ports share the south edge with the AXI bus and belong to no group.
set port_groups {west fe_* east uc_* south s_axi_*}

proc port_group {name} {
  foreach {edge pattern} $::port_groups {
    if {[string match $pattern $name]} { return $edge }
  }
  return ""
}

proc is_flop {inst} {
  string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]
}

# Driver of a net, an output pin or an input port
proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# Source of a net behind buffers, and behind inverters where asked
proc source_through {net inverters} {
  set pattern [expr {$inverters ? {^sg13g2_(buf|inv|dlygate)} : {^sg13g2_(buf|dlygate)}}]
  while {[set driver [net_driver $net]] ne ""} {
    if {[$driver getTypeName] eq "dbBTerm"} { return $driver }
    set inst [$driver getInst]
    if {![regexp $pattern [[$inst getMaster] getName]]} { return $driver }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc input_port {net} {
  set source [source_through $net 1]
  if {$source ne "" && [$source getTypeName] eq "dbBTerm"} { return [$source getName] }
  return ""
}

# The input port behind a flop's D, through buffers and inverters and at most one 2:1 selection cell.
# That cell counts only where it picks between the port and the flop's own Q (a load enable, which
# synthesis builds from an AOI gate and an inverter) or where scan_en picks (a scan mux).
proc port_of_flop {flop} {
  set d_net [[$flop findITerm D] getNet]
  set port [input_port $d_net]
  if {$port ne ""} { return $port }
  set driver [source_through $d_net 1]
  if {$driver eq "" || [$driver getTypeName] ne "dbITerm"} { return "" }
  set cell [$driver getInst]
  if {![regexp {^sg13g2_(mux2|a22oi|o22ai)_} [[$cell getMaster] getName]]} { return "" }
  set ports {}
  set held 0
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set name [input_port $net]
    if {$name eq "scan_en"} {
      set held 1
    } elseif {$name ne ""} {
      lappend ports $name
    } else {
      set source [source_through $net 1]
      if {$source ne "" && [$source getTypeName] eq "dbITerm" && [$source getInst] eq $flop} { set held 1 }
    }
  }
  if {[llength [lsort -unique $ports]] == 1 && $held} { return [lindex $ports 0] }
  return ""
}

# QUERY
# Input registers take a group's input port at D. Output registers drive a group's output port from Q
# through buffers alone.
set port_registers [dict create]
foreach edge [dict keys $port_groups] {
  dict set port_registers $edge {}
}

foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set port [port_of_flop $inst]
  if {$port eq "" || [set edge [port_group $port]] eq ""} continue
  dict lappend port_registers $edge [list $inst $port in]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [set edge [port_group [$bterm getName]]] eq ""} continue
  set source [source_through [$bterm getNet] 0]
  if {$source eq "" || [$source getTypeName] ne "dbITerm"} continue
  set inst [$source getInst]
  if {[is_flop $inst] && [[$source getMTerm] getName] eq "Q"} {
    dict lappend port_registers $edge [list $inst [$bterm getName] out]
  }
}

foreach {edge pattern} $port_groups {
  set entries [dict get $port_registers $edge]
  set inputs [llength [lsearch -all -index 2 $entries in]]
  set outputs [llength [lsearch -all -index 2 $entries out]]
  puts [format "port_registers: %-5s %-8s %3d input, %3d output registers" $edge $pattern $inputs $outputs]
  if {$inputs + $outputs == 0} { error "port_registers: no register at the $pattern ports" }
}

# Pin to register centre, Manhattan, by group
proc report_port_distances {} {
  foreach {edge pattern} $::port_groups {
    set distances {}
    foreach entry [dict get $::port_registers $edge] {
      lassign $entry inst port
      set box [$inst getBBox]
      lassign [[$::block findBTerm $port] getFirstPinLocation] found x y
      lappend distances [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($::dbu)}]
    }
    set total [tcl::mathop::+ {*}$distances]
    puts [format "port_registers: %-5s pin to register %6.0f um at most, %6.0f um mean" \
      $edge [tcl::mathfunc::max {*}$distances] [expr {$total / [llength $distances]}]]
  }
}
