source flow/setup.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $srams/lef/$memory.lef
read_verilog $build/synth/synth.v
link_design dmr_top
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The square derivative's core, width and height in um, as CORE_SIZE. The margins are release 1.1's.
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
lassign $::env(CORE_SIZE) core_width core_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
puts [format "floorplan: die %.2f x %.2f um (%.4f:1), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal Metal2-TopMetal1

# MACROS
# Seven in a north row with their pins down: deint 0 to 2, the codeword buffer, intlv 0 to 2. In the south,
# deint 3 and 4 at the west end and intlv 4 and 3 at the east end face up, with deint 5 and intlv 5 in a
# second tier above the corner ones. No macro has pins on its short edges, so the channels between
# neighbours in a row only keep the keep-outs apart; the tier channel holds the lower macro's pins.
set halo 20.0
set tier_channel 80.0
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

set north_row {deint0 deint1 deint2 cwbuf intlv0 intlv1 intlv2}
set count [llength $north_row]
set channel [expr {floor(($core_width - $count * $macro_width) / ($count - 1) / $site_width) * $site_width}]
if {$channel < $halo} {
  error "floorplan: the north row leaves $channel um channels, under the $halo um keep-out"
}
set pitch [expr {$macro_width + $channel}]
set north_y [expr {$core_uy - $macro_height}]
set x $core_lx
foreach key $north_row {
  place_macro -macro_name $macros($key) -location [list $x $north_y] -orientation R0 -exact
  set x [expr {$x + $pitch}]
}

set south_y $core_ly
set tier_y [expr {$core_ly + $macro_height + $tier_channel}]
set east_x [expr {$core_ux - $macro_width}]
place_macro -macro_name $macros(deint3) -location [list $core_lx $south_y] -orientation MX -exact
place_macro -macro_name $macros(deint4) -location [list [expr {$core_lx + $pitch}] $south_y] -orientation MX -exact
place_macro -macro_name $macros(deint5) -location [list $core_lx $tier_y] -orientation MX -exact
place_macro -macro_name $macros(intlv3) -location [list $east_x $south_y] -orientation MX -exact
place_macro -macro_name $macros(intlv4) -location [list [expr {$east_x - $pitch}] $south_y] -orientation MX -exact
place_macro -macro_name $macros(intlv5) -location [list $east_x $tier_y] -orientation MX -exact
set gap_lx [expr {$core_lx + $pitch + $macro_width}]
set gap_ux [expr {$east_x - $pitch}]
puts [format "floorplan: north row channels %.2f um, tier channel %.1f um, south gap %.1f um from x = %.2f to %.2f" \
  $channel $tier_channel [expr {$gap_ux - $gap_lx}] $gap_lx $gap_ux]

# The south pins need 2 um each at the placer's spacing, inside the keep-outs.
set south_pins [get_ports {clk rst_n s_axi_* aclk aresetn scan_* test_mode mbist_*}]
set needed [expr {2.0 * [llength $south_pins] + 2 * $halo}]
if {$gap_ux - $gap_lx < $needed} {
  error "floorplan: the south gap is under the $needed um that its [llength $south_pins] pins need"
}

foreach key [array names macros] {
  [$block findInst $macros($key)] setPlacementStatus FIRM
}

# KEEP-OUTS
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# West: front end. East: upconverter. Both along the band between the second tier and the north row.
# South, inside the gap: AXI, clocks, resets, scan and BIST, with clk and rst_n in its centre.
set band_ly [expr {$tier_y + $macro_height + $halo}]
set band_uy [expr {$north_y - $halo}]
set gap_centre [expr {($gap_lx + $gap_ux) / 2}]
set west_pins [get_ports {fe_*}]
set east_pins [get_ports {uc_*}]
set centre_pins [get_ports {clk rst_n}]
set side_pins [get_ports {s_axi_* aclk aresetn scan_* test_mode mbist_*}]
set_io_pin_constraint -pin_names $west_pins -region left:$band_ly-$band_uy
set_io_pin_constraint -pin_names $east_pins -region right:$band_ly-$band_uy
set_io_pin_constraint -pin_names $centre_pins \
  -region bottom:[expr {$gap_centre - 10}]-[expr {$gap_centre + 10}]
set_io_pin_constraint -pin_names $side_pins \
  -region bottom:[expr {$gap_lx + $halo}]-[expr {$gap_ux - $halo}]
set buses {fe_sample fe_error uc_sample s_axi_awaddr s_axi_wdata s_axi_wstrb s_axi_araddr s_axi_rdata scan_in scan_out}
set groups {}
foreach bus $buses {
  lappend groups -group_pins [get_ports $bus*]
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 {*}$groups
puts [format "floorplan: side pins from y = %.2f to %.2f, south pins from x = %.2f to %.2f" \
  $band_ly $band_uy [expr {$gap_lx + $halo}] [expr {$gap_ux - $halo}]]

save_stage 1_floorplan
