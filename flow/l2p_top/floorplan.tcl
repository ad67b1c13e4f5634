set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set site [[$db findLib asap7sc7p5t_28_R_1x_220121a] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# OUTLINE
# The die follows from the partitions' abstracts: two banks and a channel high, two banks and the spine wide.
lassign [master_size l2p_bank] bank_width bank_height
lassign [master_size l2p_update] update_width update_height
set spine_width [expr {$update_width + 2 * $channel}]
set width [snap [expr {2 * ($edge_margin_x + $bank_width) + $spine_width}] $site_width]
set height [expr {ceil((2 * ($edge_margin_y + $bank_height) + $channel) / $row_height) * $row_height}]
set spine_x0 [expr {$edge_margin_x + $bank_width}]
set spine_x1 [expr {$spine_x0 + $spine_width}]
set spine_y0 [expr {ceil(($edge_margin_y + $update_height + 2.0) / $row_height) * $row_height}]
puts [format "Die %.3f x %.3f um, spine x %.2f to %.2f" $width $height $spine_x0 $spine_x1]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t

# Rows cover the spine alone, which is the top's own placement region.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set first_site [expr {round(ceil($spine_x0 / $site_width) * $site_width * $dbu)}]
set sites [expr {int(floor(($spine_x1 - $spine_x0) / $site_width)) - 1}]
set site_step [$site getWidth]
set row_step [$site getHeight]
for {set row 0} {$spine_y0 + ($row + 1) * $row_height <= $height + 1e-6} {incr row} {
  set y [expr {round($spine_y0 * $dbu) + $row * $row_step}]
  set orientation [expr {(round($spine_y0 / $row_height) + $row) % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_$row $site $first_site $y $orientation HORIZONTAL $sites $site_step
}
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
set m7_pitch 0.064
foreach {name place} $bank_places {
  lassign $place side level orientation
  set x [expr {$side eq "west" ? $edge_margin_x : $width - $edge_margin_x - $bank_width}]
  set y [expr {$level eq "south" ? $edge_margin_y : $height - $edge_margin_y - $bank_height}]
  place_macro -macro_name $name -location "[snap $x $m7_pitch] [snap $y $m7_pitch]" -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2p_update"} {
    place_macro -macro_name [$inst getName] -location "[snap [expr {$spine_x0 + $channel}] $m7_pitch] $edge_margin_y" \
      -orientation R0
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
tapcell \
  -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# POWER GRID
# The spine has the partitions' rails and straps. M7 straps cross the whole die and land on each partition's M6
# supply straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's M6 to M7 vias stand closer than its spacing rule allows, so the cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name partitions -macro -cells {l2p_bank l2p_update} -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# PINS
# North pins take every other track of M5 and M7 over the spine, spread evenly from west to east. Ring pins
# sit on M4 and M6 at the west edge's mid-height, in front of the channel between banks 0 and 1, and scan,
# clock and reset pins on M5 at the south edge, in the channel west of the update partition.
set pin_depth 0.3
proc ordered_ports {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set bits [lsort -dictionary [lmap term [$::block getBTerms] {
      if {![string match $pattern [$term getName]] || [$term getName] in $ordered} continue
      $term getName
    }]]
    if {![llength $bits]} {
      error "port pattern $pattern matches no port"
    }
    lappend ordered {*}$bits
  }
  return $ordered
}

# Each slot is {position layer thickness}; ports are spread evenly over the slots in order.
proc place_edge {ports slots edge} {
  set step [expr {double([llength $slots]) / [llength $ports]}]
  if {$step < 1} {
    error "[llength $ports] ports for [llength $slots] slots on the $edge edge"
  }
  set index 0
  foreach name $ports {
    lassign [lindex $slots [expr {int($index * $step)}]] position layer thickness
    switch $edge {
      north {set location "$position [expr {$::height - $::pin_depth / 2}]"; set size "$thickness $::pin_depth"}
      south {set location "$position [expr {$::pin_depth / 2}]"; set size "$thickness $::pin_depth"}
      west {set location "[expr {$::pin_depth / 2}] $position"; set size "$::pin_depth $thickness"}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

proc track_slots {from to tracks} {
  set slots {}
  foreach {layer pitch offset thickness} $tracks {
    for {set x $from} {$x < $to} {set x [expr {$x + 2 * $pitch}]} {
      lappend slots [list [expr {[snap [expr {$x - $offset}] $pitch] + $offset}] $layer $thickness]
    }
  }
  return [lsort -real -index 0 $slots]
}

set north_slots [track_slots [expr {$spine_x0 + 1.0}] [expr {$spine_x1 - 1.0}] {M5 0.048 0.012 0.024 M7 0.064 0.016 0.032}]
place_edge [ordered_ports $north_order] $north_slots north

set channel_y [expr {$edge_margin_y + $bank_height}]
set west_slots [track_slots [expr {$channel_y + 1.0}] [expr {$channel_y + $channel - 1.0}] {M4 0.048 0.012 0.024 M6 0.064 0.016 0.032}]
place_edge [ordered_ports $west_order] $west_slots west

set south_slots [track_slots [expr {$spine_x0 + 1.0}] [expr {$spine_x0 + $channel - 1.0}] {M5 0.048 0.012 0.024}]
place_edge [ordered_ports $south_order] $south_slots south

# ROUTING LAYERS
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# WHITESPACE FOR THE HOST WAITING COUNT
source flow/l2p_top/whitespace.tcl
keep_whitespace $crossbar_patterns $whitespace_area $whitespace_density
