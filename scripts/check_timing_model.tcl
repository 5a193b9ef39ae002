set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memory RM_IHPSG13_1P_512x16_c2_bm_bist
set corner $::env(MODEL_CORNER)
set side $::env(MODEL_SIDE)
set figures $::env(MODEL_FIGURES)

proc fault {text} {
  puts "timing model $::corner: FAULT $text"
  puts "TIMING MODEL FAIL"
  exit 1
}

# PORTS
# Ports and their widths from the hand-off netlist, which the model must share.
set file [open $::env(MODEL_NETLIST)]
set header [read $file 20000]
close $file
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $header]
if {![llength $declarations]} { fault "no port declarations in $::env(MODEL_NETLIST)" }

# LIBRARIES AND DESIGN
if {$side eq "flat"} {
  set conditions [dict get {slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}} $corner]
  read_liberty $platform/lib/sg13g2_stdcell_${corner}_[lindex $conditions 0].lib
  read_liberty $srams/lib/${memory}_${corner}_[lindex $conditions 1].lib
  read_verilog $::env(MODEL_NETLIST)
  link_design dmr_top
} else {
  if {[catch { read_liberty $::env(MODEL_LIB) } message]} { fault "the timing tool cannot read $::env(MODEL_LIB): $message" }
  set wrapper $figures.wrapper.v
  set file [open $wrapper w]
  set names {}
  set lines {}
  foreach {- direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range$name;"
  }
  puts $file "module model_top ([join $names {, }]);\n[join $lines \n]"
  puts $file "  dmr_top u_block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);\nendmodule"
  close $file
  read_verilog $wrapper
  link_design model_top
}

# CONSTRAINTS
# The hand-off clocks, case analysis, derates, loads and hold exceptions, with every data port at delay 0
# from its clock, so that a slack reads directly as a setup, hold or clock-to-output figure. Uncertainty
# is the chip's.
set file [open $::env(MODEL_SDC)]
foreach line [split [string map [list "\\\n" " "] [read $file]] \n] {
  if {[regexp {^(create_clock|set_propagated_clock|set_case_analysis|set_timing_derate|set_load|set_false_path)} $line]} {
    eval $line
  }
}
close $file
if {$side eq "flat"} { read_spef $::env(MODEL_SPEF) }

set clocks {}
foreach {- direction range name} $declarations {
  if {$name in {clk aclk scan_en test_mode}} continue
  set clock [expr {[string match s_axi_* $name] || $name eq "aresetn" ? "aclk" : "clk"}]
  set ports [get_ports [expr {$range eq "" ? $name : "$name\[*\]"}]]
  dict set clocks $name [list $clock $ports]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}

# FIGURES
# Setup is the period less the setup slack, hold the negative hold slack, and clock-to-output the period
# less the setup slack (max) or the hold slack (min), for each bit and each data edge.
proc slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "" }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

set results {}
dict for {name entry} $clocks {
  lassign $entry clock ports
  set period [get_property [get_clocks $clock] period]
  foreach port $ports {
    set bit [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      foreach edge {rise fall} {
        set setup [slack -${edge}_from $port -path_delay max]
        set hold [slack -${edge}_from $port -path_delay min]
        if {$setup ne ""} { dict set results "$bit setup $edge" [expr {$period - $setup}] }
        if {$hold ne ""} { dict set results "$bit hold $edge" [expr {-$hold}] }
      }
    } else {
      foreach edge {rise fall} {
        set late [slack -${edge}_to $port -path_delay max]
        set early [slack -${edge}_to $port -path_delay min]
        if {$late ne ""} { dict set results "$bit clock_to_output_max $edge" [expr {$period - $late}] }
        if {$early ne ""} { dict set results "$bit clock_to_output_min $edge" $early }
      }
    }
  }
}

# CLOCK LATENCY
# The latest and earliest arrival at a register or macro clock pin, without derates, against the model's
# clock tree paths at zero input slew.
if {$side eq "flat"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach clock {clk aclk} {
    foreach edge {rise fall} {
      set arrivals {}
      set edge_time [expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks $clock] period] / 2}]
      set pins [all_registers -clock_pins -clock $clock]
      foreach pin [get_pins -hierarchical */A_CLK] {
        if {[get_full_name [get_property $pin clocks]] eq $clock} { lappend pins $pin }
      }
      foreach pin $pins {
        lappend arrivals [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
      }
      dict set results "$clock latency_max $edge" [tcl::mathfunc::max {*}$arrivals]
      dict set results "$clock latency_min $edge" [tcl::mathfunc::min {*}$arrivals]
    }
  }
} else {
  set file [open $::env(MODEL_LIB)]
  set library [read $file]
  close $file
  foreach clock {clk aclk} {
    set pin [string range $library [string first "pin(\"$clock\")" $library] end]
    regsub {(.)pin\(.*} $pin {\1} pin
    foreach limit {max min} {
      set section [string range $pin [string first "${limit}_clock_tree_path" $pin] end]
      regsub {timing\(\).*} $section {} section
      if {![regexp {cell_rise\(\w+\) \{\s*values\("([-0-9.e]+)} $section -> rise]
          || ![regexp {cell_fall\(\w+\) \{\s*values\("([-0-9.e]+)} $section -> fall]} {
        fault "no ${limit}_clock_tree_path on $clock in $::env(MODEL_LIB)"
      }
      dict set results "$clock latency_$limit rise" $rise
      dict set results "$clock latency_$limit fall" $fall
    }
  }
}

set file [open $figures.$side w]
dict for {key value} $results { puts $file "$key $value" }
close $file
if {$side eq "flat"} {
  puts "timing model $corner: [dict size $results] flat figures in $figures.flat"
  exit 0
}

# COMPARISON
# The tolerance stands in the interface document, section Hand-off views.
set file [open doc/interface.rst]
set document [read $file]
close $file
if {![regexp {must agree with the flat timing[^.]*within\s+(\d+)\s+ps} $document -> tolerance]} {
  fault "doc/interface.rst states no tolerance for the timing models"
}
if {![regexp {input setup or hold figure may exceed the flat one by up to\s+(\d+)\s+ps} $document -> pessimism]} {
  fault "doc/interface.rst states no allowance for pessimistic input figures"
}
set flat {}
set file [open $figures.flat]
foreach line [split [read $file] \n] {
  if {[llength $line] == 4} { dict set flat [join [lrange $line 0 2]] [lindex $line 3] }
}
close $file
if {![dict size $flat]} { fault "no flat figures in $figures.flat" }

set faults {}
set worst 0.0
set worst_key ""
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $results]]] {
  if {![dict exists $flat $key]} { lappend faults "$key: only the model has it"; continue }
  if {![dict exists $results $key]} { lappend faults "$key: only the flat design has it"; continue }
  set difference [expr {[dict get $results $key] - [dict get $flat $key]}]
  if {abs($difference) > abs($worst)} { set worst $difference; set worst_key $key }
  # A model that asks an input for more setup or hold than the block needs is safe for the chip.
  set allowed $tolerance
  if {[regexp { (setup|hold) } $key] && $difference > 0} { set allowed $pessimism }
  if {1000 * abs($difference) > $allowed} {
    lappend faults [format "%s: model %.4f ns, flat %.4f ns" $key [dict get $results $key] [dict get $flat $key]]
  }
}
puts [format "timing model %s: %d figures compared, largest difference %+.1f ps (%s), tolerance %d ps" \
  $corner [dict size $flat] [expr {1000 * $worst}] $worst_key $tolerance]
foreach kind {setup hold clock_to_output_max clock_to_output_min latency_max latency_min} {
  set values [lmap key [dict keys $flat] { expr {[lindex $key 1] eq $kind ? [dict get $flat $key] : [continue]} }]
  if {[llength $values]} {
    puts [format "timing model %s: %-20s %4d figures, flat %.3f to %.3f ns" $corner $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
foreach text [lrange $faults 0 19] { puts "timing model $corner: FAULT $text" }
if {[llength $faults] > 20} { puts "timing model $corner: FAULT and [expr {[llength $faults] - 20}] more" }
puts [expr {[llength $faults] ? "TIMING MODEL FAIL" : "TIMING MODEL PASS"}]
exit [expr {[llength $faults] > 0}]
