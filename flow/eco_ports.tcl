# ECO steps for a level's ports, sourced by flow/eco.tcl where the level's setup asks for them.

# PORT REGISTER CLOCKS
# Sign-off's port skew compares the clock arrival of each register that a port reaches, or that reaches a port,
# with the clock's mean over all its registers. The tree builder hangs a few such registers on an early leaf: in
# r22 the top's gc_head_lba[20] sat 72.7 ps before the mean at SS (limit 55.6 ps), on the leaf
# clkbuf_3_7__f_clk_regs, which reaches it at 645.9 ps where its neighbours sit at 703.3 and 712.5 ps.
# Registers more than target ps before the mean at the slow corner get delay buffers on their clock pins, one a
# round, until they are within the target. A register late by more than the target is listed, since no buffer
# makes a clock earlier.

# Ports that carry data under a port budget: not clocks, resets, scan ports or the scan enable.
proc eco_data_ports {ports skip} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
        break
      }
    }
    if {!$skipped} {
      lappend kept $port
    }
  }
  return $kept
}

# Names of the registers that the data ports reach or that reach the data outputs.
proc eco_port_registers {skip} {
  set names {}
  set inputs [eco_data_ports [all_inputs -no_clocks] $skip]
  set outputs [eco_data_ports [all_outputs] $skip]
  set insts {}
  if {[llength $inputs]} {
    lappend insts {*}[sta::get_fanout -from $inputs -endpoints_only -flat -only_cells]
  }
  if {[llength $outputs]} {
    lappend insts {*}[sta::get_fanin -to $outputs -startpoints_only -flat -only_cells]
  }
  foreach inst $insts {
    dict set names [get_full_name $inst] 1
  }
  return [dict keys $names]
}

# {register {arrival mean}} in ps at the corner, for the clock's port registers.
proc eco_port_arrivals {clock corner registers} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "ECO port clocks: no arrivals of $clock at corner $corner (corners [dict keys $means])"
  }
  set mean [dict get $means $corner]
  set wanted [dict create]
  foreach register $registers {
    dict set wanted $register 1
  }
  set found {}
  dict for {pin corners} $pins {
    set register [get_full_name [$pin instance]]
    if {![dict exists $wanted $register] || ![dict exists $corners $corner]} continue
    dict set found $register [list [expr {[dict get $corners $corner] * 1e12}] [expr {$mean * 1e12}]]
  }
  return $found
}

proc eco_balance_port_clocks {clock corner target cell max_buffers skip} {
  set registers [eco_port_registers $skip]
  set added 0
  set count [dict create]
  for {set round 0} {$round < $max_buffers} {incr round} {
    set early {}
    set late {}
    set arrivals [eco_port_arrivals $clock $corner $registers]
    dict for {register values} $arrivals {
      lassign $values arrival mean
      if {$arrival < $mean - $target} {
        lappend early $register
      } elseif {$arrival > $mean + $target} {
        lappend late $register
      }
    }
    if {$round == 0} {
      puts "ECO port clocks: [dict size $arrivals] port registers of $clock, [llength $early] more than $target ps\
        early and [llength $late] more than $target ps late at $corner"
    }
    foreach register $early {
      lassign [dict get $arrivals $register] arrival mean
      set clock_pin [lindex [get_pins -of_objects [get_cells $register] -filter "is_clock==1"] 0]
      dict incr count $register
      set index [incr added]
      puts [format "  %s: clock at %.1f ps, mean %.1f ps; delay buffer %d" $register $arrival $mean \
        [dict get $count $register]]
      set inst [sta::sta_to_db_inst [get_cells $register]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins $clock_pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_clock_delay_$index -net_name eco_clock_delay_net_$index
    }
    if {![llength $early]} break
  }
  dict for {register values} [eco_port_arrivals $clock $corner $registers] {
    lassign $values arrival mean
    if {abs($arrival - $mean) > $target} {
      puts [format "  left: %s clock at %.1f ps, mean %.1f ps" $register $arrival $mean]
    }
  }
  puts "ECO port clocks: $added delay buffers on port registers' clock pins"
  return $added
}

# BUFFER PAIRS ON FAILING PATHS
# Repair on global routes can leave two buffers side by side where one would drive the wire: in r22 the top's
# scan_in[16] reached u_update/scan_in[0] through place24664 and place24663, two BUFx12f 1.2 um apart, the first
# driving only the second (21.5 ps), on the one path that missed setup after the ECO's Vt swaps (-8.9 ps). On each
# path still within margin ps of failing, the second buffer of such a pair is removed and the first drives its
# load.
proc eco_buffer_of {inst} {
  if {$inst eq "NULL" || ![$inst is_leaf]} {
    return 0
  }
  set cell [$inst liberty_cell]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

proc eco_remove_buffer_pairs {margin paths distance} {
  set block [ord::get_db_block]
  set chosen {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
    -slack_max $margin] {
    set pins [[$path_end path] pins]
    for {set i 1} {$i < [llength $pins]} {incr i} {
      # A net's driver and load, in whichever order the path lists them.
      set pair [list [lindex $pins [expr {$i - 1}]] [lindex $pins $i]]
      if {[get_property [lindex $pair 0] direction] eq "input"} {
        set pair [lreverse $pair]
      }
      lassign $pair driver_pin pin
      if {[$pin is_top_level_port] || [$driver_pin is_top_level_port]} continue
      if {[get_property $pin direction] ne "input" || [get_property $driver_pin direction] ne "output"} continue
      set inst [$pin instance]
      set driver [$driver_pin instance]
      if {$inst eq $driver || ![eco_buffer_of $inst] || ![eco_buffer_of $driver]} continue
      set first [sta::sta_to_db_inst $driver]
      set second [sta::sta_to_db_inst $inst]
      set net [[sta::sta_to_db_pin $driver_pin] getNet]
      if {$net ne [[sta::sta_to_db_pin $pin] getNet]} continue
      # Paths from input ports start at a register's clock, so they pass the clock buffers, which the tree stage
      # keeps from every repair (the top's ECO stage stopped on ODB-0370 at u_bank2_clk_driver, r28).
      if {[$first isDoNotTouch] || [$second isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      lassign [$first getLocation] x1 y1
      lassign [$second getLocation] x2 y2
      set apart [ord::dbu_to_microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
      if {$loads == 1 && [llength [$net getBTerms]] == 0 && $apart <= $distance} {
        dict set chosen [$second getName] [list [$first getName] $apart]
      }
    }
  }
  # The first buffer takes over the second's output net, and the second and the net between them go. This is done
  # in the database, one pair at a time: remove_buffers with an unmatched name removes every buffer of the design,
  # the clock tree's too.
  set removed 0
  dict for {name value} $chosen {
    lassign $value first_name apart
    set first [$block findInst $first_name]
    set second [$block findInst $name]
    if {$first eq "NULL" || $second eq "NULL"} continue
    set input [[$second findITerm A] getNet]
    set output [[$second findITerm Y] getNet]
    if {$input ne [[$first findITerm Y] getNet] || $output eq "NULL"} continue
    puts [format "  removed buffer %s after %s, %.1f um apart" $name $first_name $apart]
    [$second findITerm A] disconnect
    [$second findITerm Y] disconnect
    [$first findITerm Y] disconnect
    odb::dbInst_destroy $second
    odb::dbNet_destroy $input
    [$first findITerm Y] connect $output
    incr removed
  }
  puts "ECO buffer pairs: $removed buffers removed"
  return $removed
}
