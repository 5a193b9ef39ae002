source flow/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/lef/$memory.lef
read_verilog $build/synth/synth.v
link_design dmr_top
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# AREA
# Every flop becomes a scan flop after this stage, so the outline counts the scan cells' area.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[$master getName] eq "sg13g2_dfrbpq_1"} { incr flops }
}
set scan_growth [expr {$flops * ([area_um2 [$db findMaster sg13g2_sdfrbpq_1]] - [area_um2 [$db findMaster sg13g2_dfrbpq_1]])}]

# OUTLINE
# A 1.6:1 die, long side east-west, whose core holds cells and macros at 52% utilization. A frozen
# outline is given as CORE_SIZE (width and height of the core in um) and wins over the estimate.
set utilization 0.52
set aspect 1.6
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

set needed [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  # Die height h from (aspect h - 2 margin_x) (h - 2 margin_y) = needed.
  set b [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
  set c [expr {4.0 * $margin_x * $margin_y - $needed}]
  set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set core_width [expr {ceil(($aspect * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
  set core_height [expr {ceil(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

puts [format "floorplan: cells %.0f um2 (scan adds %.0f), macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

# TRACKS
# Metal1 to Metal5 on the cells' own grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal Metal2-TopMetal1

# MACROS
# Two rows along the north and south core edges with their pins towards the centre: the north row R0 (pins
# at the bottom edge), the south row MX. West to east, north: deint 0 to 2, codeword buffer, intlv 0 to 2;
# south: deint 3 to 5, then the gap for the south pins, ctrl and mbist, then intlv 3 to 5 at the east edge.
set channel 40.0
set halo 20.0
set macro_width 0
set macro_height 0
array set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set macro_width [expr {[$master getWidth] / double($dbu)}]
  set macro_height [expr {[$master getHeight] / double($dbu)}]
  if {[regexp {cwbuf} $name]} {
    set macros(cwbuf) $name
  } elseif {[regexp {(deint|intlv).*g_ram[^0-9]*([0-9]+)} $name -> unit index]} {
    set macros($unit$index) $name
  } else {
    error "floorplan: macro $name belongs to no known unit"
  }
}
if {[array size macros] != 13} {
  error "floorplan: found [array size macros] macros, expected 13"
}

set pitch [expr {$macro_width + $channel}]
set north_y [expr {$core_uy - $macro_height}]
set south_y $core_ly
set north_row {deint0 deint1 deint2 cwbuf intlv0 intlv1 intlv2}
if {[llength $north_row] * $pitch - $channel > $core_width} {
  error "floorplan: the north row needs [expr {[llength $north_row] * $pitch - $channel}] um, the core is $core_width um wide"
}

set x $core_lx
foreach key $north_row {
  place_macro -macro_name $macros($key) -location [list $x $north_y] -orientation R0 -exact
  set x [expr {$x + $pitch}]
}
set x $core_lx
foreach key {deint3 deint4 deint5} {
  place_macro -macro_name $macros($key) -location [list $x $south_y] -orientation MX -exact
  set x [expr {$x + $pitch}]
}
set gap_lx [expr {$x - $channel}]
set x [expr {$core_ux - $macro_width}]
foreach key {intlv5 intlv4 intlv3} {
  place_macro -macro_name $macros($key) -location [list $x $south_y] -orientation MX -exact
  set x [expr {$x - $pitch}]
}
set gap_ux [expr {$x + $pitch}]
puts [format "floorplan: south gap %.1f um wide, from x = %.1f to %.1f" [expr {$gap_ux - $gap_lx}] $gap_lx $gap_ux]
if {$gap_ux - $gap_lx < 450.0} {
  error "floorplan: the south gap is under the 450 um that the south pins, ctrl and mbist need"
}

foreach key [array names macros] {
  [$block findInst $macros($key)] setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows end 20 um short of every macro, a hard halo that keeps cells off the pin edges and leaves the 40 um
# channels between neighbours free of cells, for the wires into the rows. A rail in a channel could reach
# no TopMetal1 strap of each net, so a soft blockage there would leave cells unpowered.
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# West: front end. East: upconverter. South, inside the gap of the south row: AXI, clocks, resets, scan
# and BIST, with clk and rst_n in its centre.
set band_ly [expr {$south_y + $macro_height + $halo}]
set band_uy [expr {$north_y - $halo}]
set gap_centre [expr {($gap_lx + $gap_ux) / 2}]
set west_pins [get_ports {fe_*}]
set east_pins [get_ports {uc_*}]
set centre_pins [get_ports {clk rst_n}]
set south_pins [get_ports {s_axi_* aclk aresetn scan_* test_mode mbist_*}]
set_io_pin_constraint -pin_names $west_pins -region left:$band_ly-$band_uy
set_io_pin_constraint -pin_names $east_pins -region right:$band_ly-$band_uy
set_io_pin_constraint -pin_names $centre_pins \
  -region bottom:[expr {$gap_centre - 10}]-[expr {$gap_centre + 10}]
set_io_pin_constraint -pin_names $south_pins \
  -region bottom:[expr {$gap_lx + $halo}]-[expr {$gap_ux - $halo}]
set buses {fe_sample fe_error uc_sample s_axi_awaddr s_axi_wdata s_axi_wstrb s_axi_araddr s_axi_rdata scan_in scan_out}
set groups {}
foreach bus $buses {
  lappend groups -group_pins [get_ports $bus*]
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 {*}$groups

save_stage 1_floorplan
