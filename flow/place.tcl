source flow/setup.tcl
load_stage 2_pdn

# PORT REGISTERS
source flow/port_registers.tcl

# Registers are fenced into strips along their group's edge, in front of their pins. A strip runs 20 um
# past its outer pins and is deep enough that its registers fill half of it. Pins closer than twice that
# margin share a strip, so that no register drifts far along the edge towards its logic.
# Detailed placement keeps every other cell out of a region, whatever its type, so each strip stands
# back from the core edge by a lane for the port buffers and hold cells, which would otherwise land
# behind the registers.
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set margin [expr {20 * $dbu}]
set fill 0.5
set lane {west 9.6 east 9.6 south 15.12}           ;# um, 20 sites or 4 rows
set least_depth {west 33.6 east 33.6 south 22.68}   ;# um, two flops or 6 rows

proc snap {value origin step rounding} {
  expr {$origin + int([tcl::mathfunc::$rounding [expr {double($value - $origin) / $step}]]) * $step}
}

foreach {edge pattern} $port_groups {
  # Registers in order along the edge
  set placed {}
  set along {}
  foreach entry [dict get $port_registers $edge] {
    lassign $entry inst port
    if {$inst in $placed} continue
    lappend placed $inst
    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    lappend along [list [expr {$edge eq "south" ? $x : $y}] $inst]
  }
  set along [lsort -integer -index 0 $along]

  # Strips
  set strips {}
  foreach item $along {
    lassign $item position inst
    if {[llength $strips] && $position - [lindex $strips end 1] <= 2 * $margin} {
      lset strips end 1 $position
      lset strips end 2 [concat [lindex $strips end 2] [list $inst]]
    } else {
      lappend strips [list $position $position [list $inst]]
    }
  }

  set lane_width [expr {round([dict get $lane $edge] * $dbu)}]
  set least [expr {[dict get $least_depth $edge] * $dbu}]
  set index 0
  foreach strip $strips {
    lassign $strip first last registers
    set area 0.0
    foreach inst $registers {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }

    if {$edge eq "south"} {
      set lx [snap [expr {max([$core xMin], $first - $margin)}] [$core xMin] $site_width floor]
      set ux [snap [expr {min([$core xMax], $last + $margin)}] [$core xMin] $site_width ceil]
      set ly [expr {[$core yMin] + $lane_width}]
      set uy [snap [expr {$ly + max($least, $area / $fill / ($ux - $lx))}] $ly $row_height ceil]
    } else {
      set ly [snap [expr {max([$core yMin], $first - $margin)}] [$core yMin] $row_height floor]
      set uy [snap [expr {min([$core yMax], $last + $margin)}] [$core yMin] $row_height ceil]
      set depth [snap [expr {max($least, $area / $fill / ($uy - $ly))}] 0 $site_width ceil]
      if {$edge eq "west"} {
        set lx [expr {[$core xMin] + $lane_width}]
        set ux [expr {$lx + $depth}]
      } else {
        set ux [expr {[$core xMax] - $lane_width}]
        set lx [expr {$ux - $depth}]
      }
    }

    set name port_${edge}_$index
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $lx $ly $ux $uy
    set group [odb::dbGroup_create $region $name]
    foreach inst $registers { $group addInst $inst }
    puts [format "port_registers: %-12s %3d registers in %.1f x %.1f um at (%.1f, %.1f)" $name [llength $registers] \
      [expr {($ux - $lx) / double($dbu)}] [expr {($uy - $ly) / double($dbu)}] [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]
    incr index
  }
}

# GLOBAL PLACEMENT
# Timing-driven at a target density of 60%, the ceiling for the equalizer's region.
global_placement -timing_driven -routability_driven -density 0.60
report_port_distances

save_stage 3_global_place
