set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set site [[$db findLib asap7sc7p5t_28_R_1x_220121a] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# OUTLINE
# Flops are counted as the SDFH that placement swaps in, so the scan area is in the budget.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {double([$scan getWidth]) * [$scan getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Placement adds a buffer at each port, a tap every 25 um of row and the repair's buffers and upsizing.
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
set ports [llength [lmap term [$block getBTerms] {expr {[$term getSigType] ni {POWER GROUND} ? 1 : [continue]}}]]
set cell_area [expr {$cell_area * (1.0 + $repair_allowance) + $ports * [master_area BUFx4_ASAP7_75t_R]}]
set tap_estimate [expr {$cell_area + $macro_area}]
set tap_count [expr {$tap_estimate / $utilization / $row_height / $tap_distance}]
set cell_area [expr {$cell_area + $tap_count * [master_area TAPCELL_ASAP7_75t_R]}]

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [snap [expr {sqrt($core_area * $aspect)}] $row_height]
set width [snap [expr {$core_area / $height}] $site_width]
puts [format "Outline %.3f x %.3f um: cells %.0f um2, macros %.0f um2" $width $height $cell_area $macro_area]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# The rail on the die's south edge would need vias outside the die, which pdngen drops (PDN-0195), so the
# south row stays empty.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == 0} {
    odb::dbRow_destroy $row
  }
}

# MACROS
# Macro g_macro[m] holds group bits [256(m%2)+255 : 256(m%2)] of lane m/2. Lane 0 takes the north row and lane 1
# the south row, flush with the outline, because rows under 14 um beside a macro get no taps. In each row the
# low half is mirrored against the west edge and the high half stays in R0, so both pin columns face the
# compare column between them.
set macro_width 0.0
set macro_height 0.0
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macros} {
    lappend macro_insts $inst
    set macro_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set macro_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  }
}
if {[llength $macro_insts] != 4} {
  error "expected four [join $macros] macros, found [llength $macro_insts]"
}

# Rows of macros sit on the M4 track pitch, so the pins land on tracks.
set m4_pitch 0.048
set north_y [snap [expr {$height - $macro_height}] $m4_pitch]
set east_x [snap [expr {$macro_width + $compare_column}] [expr {$site_width * 8}]]
foreach inst $macro_insts {
  set name [$inst getName]
  if {![regexp {g_macro\\?\[(\d+)\\?\]} $name -> index]} {
    error "$name: no macro index in its name"
  }
  set lane [expr {$index / 2}]
  set half [expr {$index % 2}]
  set y [expr {$lane == 0 ? $north_y : 0.0}]
  if {$half == 0} {
    place_macro -macro_name $name -location "0 $y" -orientation MY
  } else {
    place_macro -macro_name $name -location "$east_x $y" -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# POWER GRID
connect_supplies
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins are M4 bars across their width: M5 straps over each macro reach them.
define_pdn_grid -name sram -macro -cells $macros -halo "$macro_halo $macro_halo $macro_halo $macro_halo" -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# pdngen also makes pins of the rails and M5 straps that touch the outline. The top joins the bank on M6 alone,
# so the others go.
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach term [$net getBTerms] {
    set kept {}
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $term]
    foreach box $kept {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus FIRM
  }
}

# PINS
# Pins alternate between M4 and M6 on every other track, from the north end of the east edge down, and skip
# the M6 supply straps.
set m6_pitch 0.064
set pin_depth 0.3
set strap_keepout 0.1
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [expr {double([$box yMin]) / $dbu - $strap_keepout}] [expr {double([$box yMax]) / $dbu + $strap_keepout}]]
      }
    }
  }
}

proc clear_of_straps {y} {
  foreach strap $::straps {
    if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} {
      return 0
    }
  }
  return 1
}

set slots {}
set top_margin 1.0
for {set y [expr {$height - $top_margin}]} {$y > 0} {set y [expr {$y - 2 * $m4_pitch}]} {
  lappend slots [list [expr {[snap [expr {$y - 0.012}] $m4_pitch] + 0.012}] M4 0.024]
}
for {set y [expr {$height - $top_margin}]} {$y > 0} {set y [expr {$y - 2 * $m6_pitch}]} {
  set track [expr {[snap [expr {$y - 0.016}] $m6_pitch] + 0.016}]
  if {[clear_of_straps $track]} {
    lappend slots [list $track M6 0.032]
  }
}
set slots [lsort -real -decreasing -index 0 $slots]

set ordered {}
foreach pattern $port_order {
  set bits [lsort -dictionary [lmap term [$block getBTerms] {
    if {![string match $pattern [$term getName]] || [$term getName] in $ordered} continue
    $term getName
  }]]
  if {![llength $bits]} {
    error "port pattern $pattern matches no port"
  }
  lappend ordered {*}$bits
}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] ni {POWER GROUND} && [$term getName] ni $ordered} {
    error "port [$term getName] has no place in the port order"
  }
}
if {[llength $ordered] > [llength $slots]} {
  error "[llength $ordered] ports for [llength $slots] pin slots"
}

set slot 0
foreach name $ordered {
  lassign [lindex $slots $slot] y layer thickness
  place_pin -pin_name $name -layer $layer -location "[expr {$width - $pin_depth / 2}] $y" \
    -pin_size "$pin_depth $thickness" -force_to_die_boundary -placed_status
  incr slot
}
puts [format "Pins reach %.2f um below the north edge" [expr {$height - [lindex $slots [expr {$slot - 1}] 0]}]]

# ROUTING LAYERS
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
