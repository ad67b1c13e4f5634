# A trial placement shows where the named registers land. A partial blockage centred on them keeps room for a
# later change, and the cells go back to unplaced for the real placement. The detailed placer keeps every cell
# out of a partial blockage, taps too, so the box sits in the gap between two tap columns, the one nearest the
# registers.
proc keep_whitespace {patterns area density} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set site_width $::site_width
  set row_height $::row_height

  global_placement -density $::place_density -pad_left 1 -pad_right 1

  set registers {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  if {![llength $registers]} {
    error "no instance matches $patterns"
  }
  set xs [lsort -real [lmap inst $registers {expr {double([lindex [$inst getLocation] 0]) / $dbu}}]]
  set ys [lsort -real [lmap inst $registers {expr {double([lindex [$inst getLocation] 1]) / $dbu}}]]
  set centre_x [lindex $xs [expr {[llength $xs] / 2}]]
  set centre_y [lindex $ys [expr {[llength $ys] / 2}]]

  set columns [lsort -unique -real [lmap inst [$block getInsts] {
    if {![string match TAP_* [$inst getName]]} continue
    expr {double([lindex [$inst getLocation] 0]) / $dbu}
  }]]
  set tap_width [expr {double([[$db findMaster TAPCELL_ASAP7_75t_R] getWidth]) / $dbu}]
  set gap_margin 0.5
  set best {}
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    set low [expr {$left + $tap_width + $gap_margin}]
    set high [expr {$right - $gap_margin}]
    set distance [expr {max($low - $centre_x, $centre_x - $high, 0.0)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $low $high]
    }
  }
  lassign $best -> low high

  set bottom [lindex [lsort -real [lmap row [$block getRows] {expr {double([[$row getBBox] yMin]) / $dbu}}]] 0]
  set top [lindex [lsort -real [lmap row [$block getRows] {expr {double([[$row getBBox] yMax]) / $dbu}}]] end]

  set side [expr {min(sqrt($area), $high - $low)}]
  set box_height [expr {ceil($area / $side / $row_height) * $row_height}]
  set x0 [expr {ceil(min(max($centre_x - $side / 2, $low), $high - $side) / $site_width) * $site_width}]
  set y0 [expr {$bottom + floor((min(max($centre_y - $box_height / 2, $bottom), $top - $box_height) - $bottom) \
    / $row_height + 1e-6) * $row_height}]
  set x1 [expr {floor(($x0 + $side) / $site_width + 1e-6) * $site_width}]
  set y1 [expr {$y0 + $box_height}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity $density
  puts [format "Whitespace (%.2f %.2f) to (%.2f %.2f) um at %d%%, beside %d registers" \
    $x0 $y0 $x1 $y1 $density [llength $registers]]

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus NONE
    }
  }
}
