source flow/lib/stage.tcl
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [stage_file 3_place.odb]}]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc area_um2 {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

# UTILIZATION
set cell_area 0.0
set macro_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macro_insts $inst
  }
}
set placed [expr {$cell_area / [area_um2 $core]}]
result [expr {abs($placed - $utilization) <= 0.02}] [format "utilization %.1f%% against %.0f%% +- 2" \
  [expr {100 * $placed}] [expr {100 * $utilization}]]

# MACROS
# Lane 0 holds the north row and lane 1 the south row; the low half is mirrored against the west edge.
set m4_pitch 0.048
set site_width 0.054
foreach inst $macro_insts {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![regexp {g_macro\\?\[(\d+)\\?\]} $name -> index]} {
    result 0 "$name: no macro index in its name"
    continue
  }
  set lane [expr {$index / 2}]
  set half [expr {$index % 2}]
  set orient [expr {$half == 0 ? "MY" : "R0"}]
  result [expr {[$inst getOrient] eq $orient}] "$name orientation [$inst getOrient], wanted $orient"
  if {$half == 0} {
    result [expr {[$box xMin] == [$die xMin]}] "$name flush with the west edge"
  }
  if {$lane == 0} {
    result [expr {[um [expr {[$die yMax] - [$box yMax]}]] < $m4_pitch}] "$name flush with the north edge"
  } else {
    result [expr {[$box yMin] == [$die yMin]}] "$name flush with the south edge"
  }
  set on_grid [expr {[$box xMin] % round($site_width * $dbu) == 0 && [$box yMin] % round($m4_pitch * $dbu) == 0}]
  result $on_grid "$name on the site and M4 track grid"
}

# Pins of a macro in R0 lie on its west edge, so the pins of a lane's two macros must face each other.
foreach lane {0 1} {
  set west ""
  set east ""
  foreach inst $macro_insts {
    if {[regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index] && $index / 2 == $lane} {
      if {$index % 2 == 0} { set west $inst } else { set east $inst }
    }
  }
  if {$west eq "" || $east eq ""} {
    result 0 "lane $lane has no pair of macros"
    continue
  }
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  result [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $gap > 0}] \
    [format "lane %d pin edges face across a %.1f um compare column" $lane $gap]
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macro_insts {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] "[$inst getName] keep-out of $macro_halo um holds $intruders cells"
}

# PINS
set expected {}
foreach pattern $port_order {
  foreach term [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    if {[string match $pattern $term] && $term ni $expected} {
      lappend expected $term
    }
  }
}
set pins {}
set off_edge 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set box [[lindex [$term getBPins] 0] getBBox]
  if {[$box xMax] != [$die xMax]} {
    incr off_edge
  }
  set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni $pin_layers} {
    incr off_edge
  }
  lappend pins [list [$term getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
result [expr {$off_edge == 0}] "signal pins on the east edge in $pin_layers ($off_edge elsewhere)"
set actual [lmap pin [lsort -integer -decreasing -index 1 $pins] {lindex $pin 0}]
result [expr {$actual eq $expected}] "pin order from north to south follows the port order"
set lowest [um [lindex [lsort -integer -index 1 $pins] 0 1]]
result [expr {$lowest > [um [$die dy]] / 4}] [format "pins grouped toward the north end (lowest at %.1f um)" $lowest]

# SCAN
set plain 0
set scan 0
set free_enable 0
set enable_net [[$block findBTerm $scan_enable_port] getNet]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getName] eq "scan_tie_low"} {
      incr free_enable
    }
  }
}
result [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain DFFHQN left"
result [expr {$free_enable == 0}] "every scan flop has its enable driven ($free_enable without)"

# ROUTING LAYERS
set top [$tech findLayer $top_layer]
result [expr {[$block getMaxRoutingLayer] == [$top getRoutingLevel]}] \
  "signal routing ends at $top_layer (level [$block getMaxRoutingLayer])"
set supply_layers {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
result [expr {[lsort -unique $supply_layers] eq $supply_pin_layer}] "supply pins on [lsort -unique $supply_layers]"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
