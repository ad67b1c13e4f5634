proc partition_input_slews {target} {
  set over {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $target} {
        lappend over [list $iterm $slew]
      }
    }
  }
  return $over
}

# Each driver over the target moves to the smallest size of its kind that is stronger by the ratio of slew to
# target, or to the largest, in up to three rounds; other drivers are listed.
proc size_partition_input_drivers {target strengths} {
  set resized 0
  set left {}
  for {set round 1} {$round <= 3} {incr round} {
    set left {}
    foreach item [partition_input_slews $target] {
      lassign $item iterm slew
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
      if {![regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> kind strength vt]} {
        lappend left [list [$iterm getName] $slew $master]
        continue
      }
      set needed [expr {$strength * $slew / $target}]
      set sizes [lsearch -all -inline $strengths ${kind}x*]
      set size ""
      foreach candidate $sizes {
        regexp {x(\d+)} $candidate -> candidate_strength
        if {$candidate_strength > $strength} {
          set size $candidate
          if {$candidate_strength >= $needed} {
            break
          }
        }
      }
      if {$size eq ""} {
        lappend left [list [$iterm getName] $slew $master]
        continue
      }
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */${size}_ASAP7_75t_$vt] 0]
      incr resized
    }
    puts "Partition input drivers, round $round: $resized resized, [llength $left] left"
  }
  foreach item $left {
    puts "  not resized: $item"
  }
}
