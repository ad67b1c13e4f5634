source flow/lib/stage.tcl
set reports $build_dir/reports
file mkdir $reports
set eco_label [dict get {l2p_update "ECO 1" l2p_top "ECO 2"} $level]

# A0 DATABASE
# The routed A0 level is the start that the B0 sign-off configuration names in its frozen table. Its
# extracted wires time the paths that the change leaves alone.
set a0_dir $::env(A0_DIR)
read_db $a0_dir/6_final.odb
set clock_tree_built 1
read_corners $corners $vts $macros
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc placement_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc physical_cell {inst} {
  foreach pattern $::physical_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set a0_placement {}
foreach inst [$block getInsts] {
  if {![physical_cell $inst]} {
    dict set a0_placement [$inst getName] [placement_of $inst]
  }
}

# NETLIST READER
# Yosys writes one cell a block and one pin a line. Escaped names lose their backslash and trailing space.
proc read_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set cells {}
  foreach {-> master name body} [regexp -all -inline -line {^  (\w+) (\\?\S+)\s*\(\n((?:\s+\..*\n)+)\s+\);} $text] {
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\\?([^)]*?)\s*\)} $body] {
      dict set pins $pin $net
    }
    dict set cells [string trimleft $name \\] [list $master $pins]
  }
  return $cells
}

proc is_register {master} {
  return [expr {[string match DFF* $master] || [string match ICG* $master]}]
}

proc load_netlist {netlist file} {
  upvar #0 $netlist design
  set design(cells) [read_netlist $file]
  set design(drivers) {}
  set design(word) {}
  set design(sid) {}
  set design(renamed) {}
  set design(loads) {}
  dict for {name cell} $design(cells) {
    lassign $cell master pins
    dict for {pin net} $pins {
      if {[dict exists $::functions $master $pin] || $pin in {QN GCLK}} {
        dict set design(drivers) $net [list $name $pin]
      } else {
        dict lappend design(loads) $net [list $name $pin]
      }
    }
  }
  set design(outputs) {}
  set channel [open $file]
  foreach {-> msb lsb port} [regexp -all -inline -line {^\s*output (?:\[(\d+):(\d+)\] )?\\?(\S+?)\s*;} [read $channel]] {
    if {$msb eq ""} {
      lappend design(outputs) $port
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend design(outputs) "$port\[$bit\]"
      }
    }
  }
  close $channel
}

# Yosys leaves a few registers without a name of their own, numbered differently in each netlist; they are
# paired in order here, and the simulation below checks each pair's next state.
proc anonymous_registers {netlist} {
  upvar #0 $netlist design
  set names {}
  dict for {name cell} $design(cells) {
    if {[is_register [lindex $cell 0]] && [regexp {^_\d+_$} $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc register_name {netlist name} {
  upvar #0 $netlist design
  if {[dict exists $design(renamed) $name]} {
    return [dict get $design(renamed) $name]
  }
  return $name
}

# CELL FUNCTIONS
# Each output pin's Liberty function, as a Tcl expression over the array v of input values.
proc read_functions {files} {
  set functions {}
  foreach file $files {
    set channel [open $file rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $file]} {
      set text [encoding convertfrom utf-8 [zlib gunzip $text]]
    }
    set starts [lmap range [regexp -all -indices -inline {\n\s*cell \(} $text] {lindex $range 0}]
    foreach start $starts end [concat [lrange $starts 1 end] [string length $text]] {
      set body [string range $text $start $end]
      regexp {cell \((\w+)\)} $body -> master
      if {[string match {DFF*} $master] || [string match {ICG*} $master]} continue
      foreach {-> pin function} [regexp -all -inline {pin \((\w+)\)\s*\{[^\{\}]*?\sfunction : "([^"]*)"} $body] {
        regsub -all {\m([A-Z][A-Z0-9]*)\M} $function {$v(\1)} expression
        dict set functions $master $pin [string map {! ~ * & + |} $expression]
      }
    }
  }
  return $functions
}

# RANDOM SIMULATION
# Every net gets a word of its values over simulation_bits patterns, and leaves (ports, register and clock gate
# outputs) take the same word in both netlists. Wide compares between registers are almost never equal on
# independent bits, so three quarters of the patterns tie each leaf bit to a common bit of its pattern, with a
# probability of 3/4, 7/8 and 15/16 by quarter.
set simulation_bits 4096

proc random_word {bits} {
  set word 0
  for {set i 0} {$i < $bits} {incr i 30} {
    set word [expr {($word << 30) | int(rand() * (1 << 30))}]
  }
  return [expr {$word & ((1 << $bits) - 1)}]
}

proc leaf_word {key} {
  if {[dict exists $::leaf_words $key]} {
    return [dict get $::leaf_words $key]
  }
  set quarter [expr {$::simulation_bits / 4}]
  set word [random_word $quarter]
  foreach ones {2 3 4} common $::common_words {
    set tie [random_word $quarter]
    for {set i 1} {$i < $ones} {incr i} {
      set tie [expr {$tie | [random_word $quarter]}]
    }
    set own [random_word $quarter]
    set part [expr {($common & $tie) | ($own & ~$tie & ((1 << $quarter) - 1))}]
    set word [expr {($word << $quarter) | $part}]
  }
  dict set ::leaf_words $key $word
  return $word
}

proc net_word {netlist net} {
  upvar #0 $netlist design
  if {[dict exists $design(word) $net]} {
    return [dict get $design(word) $net]
  }
  if {![dict exists $design(drivers) $net]} {
    set word [leaf_word port:$net]
  } else {
    lassign [dict get $design(drivers) $net] name pin
    lassign [dict get $design(cells) $name] master pins
    if {[is_register $master]} {
      set word [leaf_word register:[register_name $netlist $name]:$pin]
    } else {
      dict for {input input_net} $pins {
        if {$input ne $pin} {
          set v($input) [net_word $netlist $input_net]
        }
      }
      set word [expr "([dict get $::functions $master $pin]) & \$::all_ones"]
    }
  }
  dict set design(word) $net $word
  return $word
}

# Input pins of registers and clock gates, by register name, with their words.
proc register_inputs {netlist} {
  upvar #0 $netlist design
  set inputs {}
  dict for {name cell} $design(cells) {
    lassign $cell master pins
    if {![is_register $master]} continue
    dict for {pin net} $pins {
      if {$pin ni {CLK QN GCLK}} {
        dict set inputs [register_name $netlist $name]/$pin [net_word $netlist $net]
      }
    }
  }
  return $inputs
}

# CHANGED REGISTERS
set functions [read_functions [liberty_files slow RVT]]
load_netlist a0 $a0_dir/1_synth.v
load_netlist b0 $build_dir/1_synth.v
foreach a0_name [anonymous_registers a0] b0_name [anonymous_registers b0] {
  if {$a0_name eq "" || $b0_name eq ""} {
    error "$eco_label: the netlists have different numbers of unnamed registers"
  }
  dict set b0(renamed) $b0_name $a0_name
}

expr {srand(1)}
set leaf_words {}
set common_words [lmap ones {2 3 4} {random_word [expr {$simulation_bits / 4}]}]
set all_ones [expr {(1 << $simulation_bits) - 1}]
set a0_inputs [register_inputs a0]
set b0_inputs [register_inputs b0]

proc register_names {netlist} {
  upvar #0 $netlist design
  set names {}
  dict for {name cell} $design(cells) {
    if {[is_register [lindex $cell 0]]} {
      lappend names [register_name $netlist $name]
    }
  }
  return [lsort $names]
}

set a0_registers [register_names a0]
set b0_registers [register_names b0]
set removed_registers {}
foreach name $a0_registers {
  if {$name ni $b0_registers} {
    lappend removed_registers $name
  }
}
if {[llength $removed_registers]} {
  error "$eco_label: registers of A0 missing in B0, which this script does not remove: $removed_registers"
}
set new_registers {}
foreach name $b0_registers {
  if {$name ni $a0_registers} {
    lappend new_registers $name
  }
}

proc b0_register_cell {name} {
  dict for {b0_name cell} $::b0(cells) {
    if {[register_name b0 $b0_name] eq $name} {
      return $cell
    }
  }
  error "$::eco_label: no B0 register $name"
}
# Register inputs whose words differ are changed. Those whose words agree are claimed unchanged, and each claim
# is proved below (eco/eco_proof.tcl); an input whose claim fails is changed too.
set changed {}
set unchanged {}
dict for {input word} $b0_inputs {
  regexp {^(.*)/\w+$} $input -> register
  if {$register in $new_registers || $word != [dict get $a0_inputs $input]} {
    lappend changed $input
  } else {
    lappend unchanged $input
  }
}
puts "$eco_label: [llength $new_registers] new registers, [llength $changed] register inputs changed by simulation: [join $changed {, }]"

# The net of each register input, by register name and pin.
proc register_input_nets {netlist} {
  upvar #0 $netlist design
  set nets {}
  dict for {name cell} $design(cells) {
    lassign $cell master pins
    if {![is_register $master]} continue
    dict for {pin net} $pins {
      if {$pin ni {CLK QN GCLK}} {
        dict set nets [register_name $netlist $name]/$pin $net
      }
    }
  }
  return $nets
}
set a0_input_nets [register_input_nets a0]
set b0_input_nets [register_input_nets b0]

# A0 NETS BY VALUE
# An A0 net reaches the database through its driver, whose name the layout keeps where the flow left the gate.
# Constant words are not taken, since a rare term can read as constant in simulation. The proofs of the B0
# sign-off (equiv and rtl) stand behind every match made here.
set a0_nets {}
dict for {net driver} $a0(drivers) {
  set word [net_word a0 $net]
  if {$word != 0 && $word != $all_ones} {
    dict lappend a0_nets $word $net
  }
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc db_output_net {name pin} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block eco_b0_output_[incr ::output_nets]]
  }
  return [$iterm getNet]
}
set output_nets 0

# WHITESPACE
# The floorplan's partial blockage beside the changed logic is the room kept for this change.
set whitespaces {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    lappend whitespaces $blockage
  }
}
if {[llength $whitespaces] != 1} {
  error "$eco_label: [llength $whitespaces] partial placement blockages in the A0 floorplan, where one is kept"
}
set whitespace [lindex $whitespaces 0]
set box [$whitespace getBBox]
set whitespace_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set whitespace_centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
puts [format "$eco_label: whitespace (%.2f %.2f) to (%.2f %.2f) um at %.0f%%" {*}[lmap value $whitespace_box \
  {expr {double($value) / $dbu}}] [$whitespace getMaxDensity]]

proc distance_to {inst point} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# NEW REGISTERS
# A new flop is the scan twin of its B0 cell (SDFH for DFFHQN, as the flow swaps them). Its clock is the leaf
# net of the A0 register nearest the whitespace whose synthesized clock net is the same, so it joins an existing
# leaf of the same clock and gate. It enters that register's scan chain just ahead of it.
set new_insts {}
set new_nets {}
set new_flops {}
set chain_entries {}
foreach name $new_registers {
  lassign [b0_register_cell $name] master pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "$eco_label: new register $name is a $master, which has no scan twin here"
  }
  set clock_net [dict get $pins CLK]
  set nearest ""
  dict for {a0_name a0_cell} $a0(cells) {
    lassign $a0_cell a0_master a0_pins
    if {![string match DFF* $a0_master] || [dict get $a0_pins CLK] ne $clock_net} continue
    set inst [$block findInst [db_name [register_name a0 $a0_name]]]
    if {$inst eq "NULL"} continue
    if {$nearest eq "" || [distance_to $inst $whitespace_centre] < [distance_to $nearest $whitespace_centre]} {
      set nearest $inst
    }
  }
  if {$nearest eq ""} {
    error "$eco_label: no A0 register on clock net $clock_net for $name"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [db_name $name]]
  [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  # The global router takes only placed cells (GRT-0010, r31), so the flop stands on its neighbour until the new
  # cells are placed in the whitespace.
  $flop setLocation {*}[$nearest getLocation]
  $flop setPlacementStatus PLACED
  lappend new_insts $flop
  lappend new_flops $flop
  dict lappend chain_entries [$nearest getName] $flop
  puts "$eco_label: $name on clock leaf [[[$nearest findITerm CLK] getNet] getName], in the chain ahead of [$nearest getName]"
}

# NEW CONE
# Each B0 net of the changed registers' fan-in is an A0 net of the same value where the database has one, a
# port or register output, or else a copy of its B0 gate. The plan is made first, without touching the database;
# each A0 net that it takes, and each register input that it leaves alone, is then proved (eco/eco_proof.tcl).
# A refused A0 net is not offered again and an unproved input joins the changed ones, and the plan is made again,
# until every claim of the last plan is proved.
source eco/eco_proof.tcl

proc db_has_inst {name} {
  return [expr {[$::block findInst [db_name $name]] ne "NULL"}]
}

# Output pins of a combinational cell are the pins with a function; the others are its inputs.
proc cell_inputs {master pins} {
  set inputs {}
  dict for {pin net} $pins {
    if {![dict exists $::functions $master $pin]} {
      dict set inputs $pin $net
    }
  }
  return $inputs
}

proc plan_net {net} {
  global plan
  if {[dict exists $plan $net]} return
  set word [net_word b0 $net]
  if {[dict exists $::a0_nets $word]} {
    foreach a0_net [dict get $::a0_nets $word] {
      if {[dict exists $::refused [list $net $a0_net]] || [dict exists $::cut_affected $a0_net]} continue
      lassign [dict get $::a0(drivers) $a0_net] name pin
      if {[db_has_inst [register_name a0 $name]]} {
        dict set plan $net [list match $a0_net]
        return
      }
    }
  }
  if {![dict exists $::b0(drivers) $net]} {
    dict set plan $net port
    return
  }
  lassign [dict get $::b0(drivers) $net] name pin
  lassign [dict get $::b0(cells) $name] master pins
  if {[is_register $master]} {
    dict set plan $net register
    return
  }
  dict set plan $net copy
  dict for {input input_net} [cell_inputs $master $pins] {
    plan_net $input_net
  }
}

# CUT POINTS
# A changed term of a wide decision reaches every register bit behind it, and a copy of B0's logic for each bit
# costs a gate or more a bit. Where one A0 net, given a new driver, makes the register inputs behind it equal to
# B0's, the patch is that driver alone. Candidates are the A0 nets in the fan-in of the changed inputs. Forcing a
# candidate to 0 and to 1 in simulation gives the value that each changed input needs from it, and a B0 net with
# that value on every pattern becomes its driver. Every register input behind a cut is proved through it below.
proc fanout_of {net} {
  set nets [dict create $net 1]
  set inputs {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {![dict exists $::a0(loads) $current]} continue
    foreach load [dict get $::a0(loads) $current] {
      lassign $load name pin
      lassign [dict get $::a0(cells) $name] master pins
      if {[is_register $master]} {
        dict set inputs [register_name a0 $name]/$pin 1
        continue
      }
      dict for {output output_net} $pins {
        if {[dict exists $::functions $master $output] && ![dict exists $nets $output_net]} {
          dict set nets $output_net 1
          lappend queue $output_net
        }
      }
    }
  }
  return [list $nets $inputs]
}

proc forced_word {net overrides affected memo_var} {
  upvar $memo_var memo
  if {[dict exists $overrides $net]} {
    return [dict get $overrides $net]
  }
  if {![dict exists $affected $net]} {
    return [net_word a0 $net]
  }
  if {[dict exists $memo $net]} {
    return [dict get $memo $net]
  }
  lassign [dict get $::a0(drivers) $net] name pin
  lassign [dict get $::a0(cells) $name] master pins
  dict for {input input_net} [cell_inputs $master $pins] {
    set v($input) [forced_word $input_net $overrides $affected memo]
  }
  set word [expr "([dict get $::functions $master $pin]) & \$::all_ones"]
  dict set memo $net $word
  return $word
}

proc comb_fanin {netlist nets} {
  upvar #0 $netlist design
  set cone {}
  set queue $nets
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $cone $net] || ![dict exists $design(drivers) $net]} continue
    lassign [dict get $design(drivers) $net] name pin
    lassign [dict get $design(cells) $name] master pins
    if {[is_register $master]} continue
    dict set cone $net 1
    lappend queue {*}[dict values [cell_inputs $master $pins]]
  }
  return [dict keys $cone]
}

set refused {}
set cuts {}
set cut_overrides {}
set cut_affected {}
set cut_fixed {}
set open_inputs [lmap input $changed {
  regexp {^(.*)/\w+$} $input -> register
  if {$register in $new_registers} continue
  set input
}]
set b0_words {}
dict for {net driver} $b0(drivers) {
  set word [net_word b0 $net]
  if {$word != 0 && $word != $all_ones} {
    dict lappend b0_words $word $net
  }
}
set rejected_cuts {}
set cut_trials 0
file delete -force $build_dir/eco_proof

proc patch_cost {cuts affected inputs} {
  global plan cut_affected
  set kept $cut_affected
  set cut_affected $affected
  set plan {}
  foreach driver [dict values $cuts] {
    plan_net $driver
  }
  foreach input $inputs {
    plan_net [dict get $::b0_input_nets $input]
  }
  set cut_affected $kept
  return [llength [lsearch -all -exact [dict values $plan] copy]]
}

# SAMPLE REFINEMENT
# An input that the proof opens had words that agreed, so the sample cannot show the cut search what that input
# needs: ECO 2's search on the 144 inputs that its first proof round opened tried 2,176 drivers in 45 minutes and
# found none (r30). The search on opened inputs runs on the sample first, since a cut found there costs nothing
# more (ECO 1's closed so in three proofs); the first net that it rejects shows the sample blind to them. Each
# open input's counterexample from SAT then takes one pattern of the sample (bits from 0 up), every word is
# simulated again, and the search starts over. Each pattern must make its input's two words differ.
set sample_patterns 0
set refinements 0

proc resimulate {} {
  global a0 b0 a0_inputs b0_inputs a0_nets b0_words cut_overrides cuts all_ones
  set a0(word) {}
  set b0(word) {}
  set a0_inputs [register_inputs a0]
  set b0_inputs [register_inputs b0]
  set a0_nets {}
  dict for {net driver} $a0(drivers) {
    set word [net_word a0 $net]
    if {$word != 0 && $word != $all_ones} {
      dict lappend a0_nets $word $net
    }
  }
  set b0_words {}
  dict for {net driver} $b0(drivers) {
    set word [net_word b0 $net]
    if {$word != 0 && $word != $all_ones} {
      dict lappend b0_words $word $net
    }
  }
  dict for {net driver} $cuts {
    dict set cut_overrides $net [net_word b0 $driver]
  }
}

proc refine_sample {inputs} {
  global sample_patterns refinements leaf_words build_dir eco_label
  set claims {}
  set index 0
  foreach input $inputs {
    lappend claims [list v[incr index] [dict get $::a0_input_nets $input] [dict get $::b0_input_nets $input]]
  }
  set patterns [counterexamples $claims $build_dir/eco_proof/refine_[incr refinements]]
  if {![llength $patterns]} {
    error "$eco_label: SAT proved every one of [llength $inputs] open inputs unchanged, which the sweep refused"
  }
  set bits {}
  foreach entry $patterns {
    lassign $entry label pattern
    if {$sample_patterns >= $::simulation_bits / 4} {
      error "$eco_label: more than [expr {$::simulation_bits / 4}] patterns from counterexamples"
    }
    set bit $sample_patterns
    incr sample_patterns
    dict for {key value} $pattern {
      if {![dict exists $leaf_words $key]} {
        error "$eco_label: counterexample leaf $key has no word in the sample"
      }
      set word [dict get $leaf_words $key]
      dict set leaf_words $key [expr {($word & ~(1 << $bit)) | ($value << $bit)}]
    }
    dict set bits [lindex $inputs [expr {[string range $label 1 end] - 1}]] $bit
  }
  resimulate
  set memo {}
  set differing 0
  foreach input $inputs {
    set a0_word [forced_word [dict get $::a0_input_nets $input] $::cut_overrides $::cut_affected memo]
    set difference [expr {$a0_word ^ [dict get $::b0_inputs $input]}]
    if {$difference} {
      incr differing
    }
    if {[dict exists $bits $input] && !(($difference >> [dict get $bits $input]) & 1)} {
      error "$eco_label: the counterexample for $input does not show in simulation"
    }
  }
  puts [format "%s: sample refined by %d patterns from counterexamples (%d in all); %d of %d open inputs now differ" \
    $eco_label [llength $patterns] $sample_patterns $differing [llength $inputs]]
}

# The search runs at the top level, on the open inputs; the proof below can open more.
proc find_cuts {} {
  uplevel #0 {
# A net's evaluation holds until a cut is taken or the sample changes, so that a rejected net costs no new scan.
set scan_memo {}
while {[llength $open_inputs]} {
  set best {}
  set best_count 0
  foreach net [comb_fanin a0 [lmap input $open_inputs {dict get $a0_input_nets $input}]] {
    if {[dict exists $cut_affected $net] || [dict exists $rejected_cuts $net]} continue
    lassign [dict get $a0(drivers) $net] name pin
    if {![db_has_inst [register_name a0 $name]]} continue
    set fan_nets {}
    if {[dict exists $scan_memo $net]} {
      lassign [dict get $scan_memo $net] relevant evaluation
    } else {
      lassign [fanout_of $net] fan_nets fan_inputs
      set relevant [lmap input $open_inputs {expr {[dict exists $fan_inputs $input] ? $input : [continue]}}]
      set evaluation {}
    }
    if {[llength $relevant] <= $best_count} {
      dict set scan_memo $net [list $relevant $evaluation]
      continue
    }
    if {$evaluation eq ""} {
      if {![dict size $fan_nets]} {
        lassign [fanout_of $net] fan_nets fan_inputs
      }
      set affected [dict merge $cut_affected $fan_nets]
      set memo0 {}
      set memo1 {}
      set need0 0
      set need1 0
      set fixed {}
      foreach input $relevant {
        set input_net [dict get $a0_input_nets $input]
        set target [dict get $b0_inputs $input]
        set wrong0 [expr {[forced_word $input_net [dict merge $cut_overrides [list $net 0]] $affected memo0] ^ $target}]
        set wrong1 [expr {[forced_word $input_net [dict merge $cut_overrides [list $net $all_ones]] $affected memo1] ^ $target}]
        if {$wrong0 & $wrong1} continue
        if {($need1 | $wrong0) & ($need0 | $wrong1)} continue
        set need1 [expr {$need1 | $wrong0}]
        set need0 [expr {$need0 | $wrong1}]
        lappend fixed $input
      }
      set evaluation [list $need0 $need1 $fixed]
    }
    dict set scan_memo $net [list $relevant $evaluation]
    lassign $evaluation need0 need1 fixed
    if {[llength $fixed] > $best_count} {
      set best_count [llength $fixed]
      set best [list $net $need0 $need1 $fixed]
    }
  }
  if {!$best_count} break
  lassign $best net need0 need1 fixed
  lassign [fanout_of $net] fan_nets fan_inputs

  # The driver: a B0 net with the needed value, smallest plan first, and the first whose cut is proved at every
  # register input behind it that it claims: simulation alone chose a wrong driver for ECO 1's right merge term.
  set affected [dict merge $cut_affected $fan_nets]
  set candidates {}
  dict for {word b0_nets} $b0_words {
    if {($word & $need1) != $need1 || ($word & $need0)} continue
    set memo {}
    set overrides [dict merge $cut_overrides [list $net $word]]
    set breaks 0
    foreach input [dict keys $fan_inputs] {
      if {[forced_word [dict get $a0_input_nets $input] $overrides $affected memo] != [dict get $b0_inputs $input] \
        && $input ni $open_inputs} {
        set breaks 1
        break
      }
    }
    if {$breaks} continue
    # Nets of one word are alike to simulation, and only a proof tells them apart. A candidate's cost is the
    # gates that it adds to the copies for the cuts already taken.
    foreach b0_net $b0_nets {
      set base [patch_cost $cuts $affected {}]
      lappend candidates [list $b0_net $word \
        [expr {[patch_cost [dict merge $cuts [list $net $b0_net]] $affected {}] - $base}]]
    }
    if {[llength $candidates] >= 50} break
  }

  # The candidate that proves the most changed inputs, less the unchanged ones that it breaks, stands. A changed
  # input that needs a second cut as well stays open for it, and so does an unchanged input that the cut breaks:
  # ECO 1's left and right merge terms each break a count that only both together keep.
  set claimed [lmap input [dict keys $fan_inputs] {
    expr {$input in $open_inputs && $input ni $fixed ? [continue] : $input}
  }]
  set claimed_open [llength [lmap input $claimed {expr {$input in $open_inputs ? $input : [continue]}}]]
  set choice {}
  set choice_score 0
  set kept_cuts $cuts
  set kept_affected $cut_affected
  foreach candidate [lrange [lsort -integer -index 2 $candidates] 0 19] {
    lassign $candidate driver word copies
    dict set cuts $net $driver
    set cut_affected $affected
    set claims {}
    set index 0
    foreach input $claimed {
      lappend claims [list v[incr index] [dict get $a0_input_nets $input] [dict get $b0_input_nets $input]]
    }
    set unproved [prove_claims $claims $build_dir/eco_proof/cut_[dict size $cuts]_[incr cut_trials]]
    set cuts $kept_cuts
    set cut_affected $kept_affected
    set proved {}
    set broken {}
    foreach claim $claims input $claimed {
      if {[lindex $claim 0] ni $unproved} {
        if {$input in $open_inputs} {
          lappend proved $input
        }
      } elseif {$input ni $open_inputs} {
        lappend broken $input
      }
    }
    set score [expr {[llength $proved] - [llength $broken]}]
    puts [format "%s: A0 net %s with B0 net %s as its driver: %d changed inputs proved, %d unchanged ones broken" \
      $eco_label $net $driver [llength $proved] [llength $broken]]
    if {$score > $choice_score} {
      set choice [list {*}$candidate $proved $broken]
      set choice_score $score
    }
    # No later candidate can score more than every open input that the cut claims, and a tie keeps the first.
    if {$score == $claimed_open} break
  }
  if {$choice eq ""} {
    if {$search_opened && !$search_refined} {
      set search_refined 1
      refine_sample $open_inputs
      # Cuts chosen on the blind sample are chosen again on the refined one: the search starts over on every
      # changed input, and the next proof round claims every unchanged input again, under the new cuts.
      set changed [lsort -unique [concat $simulated_changed $changed]]
      set open_inputs [lmap input $changed {
        regexp {^(.*)/\w+$} $input -> register
        if {$register in $new_registers} continue
        set input
      }]
      set cuts {}
      set cut_overrides {}
      set cut_affected {}
      set cut_fixed {}
      set rejected_cuts {}
      set search_restarted 1
      set scan_memo {}
      puts "$eco_label: the cut search starts over on [llength $open_inputs] changed inputs"
      continue
    }
    dict set rejected_cuts $net 1
    puts [format "%s: A0 net %s rejected, no driver proved for it (%d inputs)" $eco_label $net [llength $fixed]]
    continue
  }
  lassign $choice driver word choice_copies proved_changed broken
  foreach input $broken {
    set unchanged [lsearch -all -inline -not -exact $unchanged $input]
    lappend changed $input
    lappend open_inputs $input
  }
  dict set cuts $net $driver
  dict set cut_overrides $net $word
  set cut_affected $affected
  set still_open {}
  foreach input $open_inputs {
    if {$input in $proved_changed} {
      lappend cut_fixed $input
    } else {
      lappend still_open $input
    }
  }
  puts [format "%s: A0 net %s takes B0 net %s as its driver (%d gates to copy); %d of %d changed inputs proved behind it, %d unchanged ones now open" \
    $eco_label $net $driver $choice_copies [expr {[llength $open_inputs] - [llength $still_open]}] [llength $open_inputs] [llength $broken]]
  set open_inputs $still_open
  set scan_memo {}
}
    set changed [lmap input $changed {expr {$input in $cut_fixed ? [continue] : $input}}]
    puts "$eco_label: [dict size $cuts] cut points, [llength $cut_fixed] changed inputs proved behind them, [llength $changed] left to copy"
  }
}
set simulated_changed $changed
set search_opened 0
set search_refined 0
set search_restarted 0
find_cuts

set proof_dir $build_dir/eco_proof
set proved_unchanged 0
for {set round 1} {1} {incr round} {
  set plan {}
  foreach input $changed {
    plan_net [dict get $b0_input_nets $input]
  }
  foreach driver [dict values $cuts] {
    plan_net $driver
  }
  set claims {}
  set labels {}
  set matches 0
  dict for {net decision} $plan {
    if {[lindex $decision 0] eq "match"} {
      set label m[incr matches]
      lappend claims [list $label [lindex $decision 1] $net]
      dict set labels $label [list match $net [lindex $decision 1]]
    }
  }
  if {!$proved_unchanged} {
    set index 0
    foreach input $unchanged {
      set label u[incr index]
      lappend claims [list $label [dict get $a0_input_nets $input] [dict get $b0_input_nets $input]]
      dict set labels $label [list input $input]
    }
    set index 0
    foreach port $a0(outputs) {
      set label p[incr index]
      lappend claims [list $label $port $port]
      dict set labels $label [list port $port]
    }
  }
  set start [clock seconds]
  set unproved [prove_claims $claims $proof_dir/round$round]
  set copies [llength [lsearch -all -exact [dict values $plan] copy]]
  puts [format "%s proof, round %d: %d A0 nets taken, %d gates to copy, %d claims, %d of them by SAT, %d not proved (%d s)" \
    $eco_label $round $matches $copies [llength $claims] $structural_claims_left [llength $unproved] \
    [expr {[clock seconds] - $start}]]
  set proved_unchanged 1
  set opened {}
  if {![llength $unproved]} break
  foreach label $unproved {
    set what [dict get $labels $label]
    if {[lindex $what 0] eq "match"} {
      dict set refused [lrange $what 1 2] 1
      puts "  refused: B0 net [lindex $what 1] is not A0 net [lindex $what 2]"
    } elseif {[lindex $what 0] eq "port"} {
      error "$eco_label proof: output [lindex $what 1] differs from B0, and this script patches register inputs only"
    } else {
      set input [lindex $what 1]
      lappend changed $input
      lappend opened $input
      set unchanged [lsearch -all -inline -not -exact $unchanged $input]
      puts "  changed: register input $input, whose words agreed"
    }
  }
  if {[llength $opened]} {
    set open_inputs $opened
    set search_opened 1
    set search_refined 0
    set search_restarted 0
    find_cuts
    if {$search_restarted} {
      set proved_unchanged 0
    }
  }
  if {$round >= 20} {
    error "$eco_label proof: claims still fail after $round rounds"
  }
}
puts "$eco_label: [llength $changed] register inputs changed, [llength $unchanged] proved unchanged, [dict size $refused] A0 nets refused"
# ECO_PROOF_ONLY=1 stops here, before the database changes.
if {[info exists ::env(ECO_PROOF_ONLY)] && $::env(ECO_PROOF_ONLY)} {
  exit
}

set b0_db_nets {}
set copied 0

proc eco_net {net} {
  global b0 a0 block db b0_db_nets new_insts new_nets copied
  if {[dict exists $b0_db_nets $net]} {
    return [dict get $b0_db_nets $net]
  }
  set decision [dict get $::plan $net]
  switch [lindex $decision 0] {
    match {
      lassign [dict get $a0(drivers) [lindex $decision 1]] name pin
      set db_net [db_output_net [register_name a0 $name] $pin]
    }
    port {
      # A net without a driver in the netlist is a port or a partition's output, which the layout keeps by name.
      set bterm [$block findBTerm $net]
      set db_net [expr {$bterm ne "NULL" ? [$bterm getNet] : [$block findNet [db_name $net]]}]
      if {$db_net eq "NULL"} {
        error "$::eco_label: B0 net $net has no driver in the netlist and no net of its name in the database"
      }
    }
    register {
      lassign [dict get $b0(drivers) $net] name pin
      set db_net [db_output_net [register_name b0 $name] $pin]
      if {$db_net eq ""} {
        error "$::eco_label: register [register_name b0 $name] is in neither the database nor the new registers"
      }
    }
    copy {
      lassign [dict get $b0(drivers) $net] name pin
      lassign [dict get $b0(cells) $name] master pins
      set index [incr copied]
      set inst [odb::dbInst_create $block [$db findMaster $master] eco_b0_gate_$index]
      set db_net [odb::dbNet_create $block eco_b0_net_$index]
      lappend new_insts $inst
      lappend new_nets $db_net
      [$inst findITerm $pin] connect $db_net
      dict set b0_db_nets $net $db_net
      dict for {input input_net} [cell_inputs $master $pins] {
        [$inst findITerm $input] connect [eco_net $input_net]
      }
      return $db_net
    }
  }
  dict set b0_db_nets $net $db_net
  return $db_net
}

# ROUTING GUIDES
# The global router tracks the edits from here on, as in the A0 ECO stage.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $route_adjustment
global_route -congestion_iterations 50
global_route -start_incremental

# REGISTER INPUTS
set old_nets {}
set touched_nets {}
dict for {net driver} $cuts {
  lassign [dict get $a0(drivers) $net] name pin
  set old_net [db_output_net [register_name a0 $name] $pin]
  set new_net [eco_net $driver]
  if {[llength [$old_net getBTerms]]} {
    error "$eco_label: cut net [$old_net getName] drives a port"
  }
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $new_net
    }
  }
  lappend old_nets $old_net
  dict set touched_nets [$old_net getName] 1
  dict set touched_nets [$new_net getName] 1
}
foreach input $changed {
  regexp {^(.*)/(\w+)$} $input -> register pin
  set iterm [[$block findInst [db_name $register]] findITerm $pin]
  set new_net [eco_net [dict get [lindex [b0_register_cell $register] 1] $pin]]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    dict set touched_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $new_net
  dict set touched_nets [$new_net getName] 1
}
puts "$eco_label: $copied gates copied from the B0 netlist"

# SCAN CHAINS
# The new flops go into the chain ahead of the register that lent them its clock leaf: that register's SI net
# feeds the first, each QN the next, and the last QN that register's SI. The chain grows by the flops added, and
# its inversion stays, since each SDFH inverts and they come in pairs or the report says otherwise.
dict for {name flops} $chain_entries {
  set register [$block findInst $name]
  set si [$register findITerm SI]
  set previous [$si getNet]
  dict set touched_nets [$previous getName] 1
  $si disconnect
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block eco_b0_output_[incr output_nets]]
    }
    set previous [$output getNet]
    dict set touched_nets [$previous getName] 1
  }
  $si connect $previous
}

# OLD CONE
# The old fan-in of the changed inputs, back to registers and ports, loses every gate that no longer drives a
# load. Their nets are kept in touched_nets for routing.
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set cone {}
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  set inst [driver_of $net]
  if {$inst eq "" || [dict exists $cone [$inst getName]]} continue
  if {[is_register [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} continue
  dict set cone [$inst getName] 1
  lappend queue {*}[input_nets $inst]
}

set removed {}
for {set dead 1} {$dead} {} {
  set dead 0
  foreach name [dict keys $cone] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
        set live 1
      }
    }
    if {$live} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      $iterm disconnect
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
      } else {
        dict set touched_nets [$net getName] 1
      }
    }
    lappend removed [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
    incr dead
  }
}
puts "$eco_label: [llength $removed] gates of the old cone removed, of [dict size $cone] in its fan-in"

# NEW CELLS IN THE WHITESPACE
# The detailed placer keeps every cell out of a partial blockage, so the kept whitespace's blockage is taken off
# for good: put back over the new cells, it failed the finish stage's placement check on all 78 of ECO 1's gates
# (DPL-0033, r27). The new cells start in rows across the box, a cell's width apart, and the placer legalises
# them with every other cell locked.
odb::dbBlockage_destroy $whitespace
remove_fillers
lassign $whitespace_box x0 y0 x1 y1
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x $x0
set y $y0
foreach inst $new_insts {
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $x1} {
    set x $x0
    set y [expr {$y + $row_height}]
  }
  $inst setLocation $x [expr {min($y, $y1 - $row_height)}]
  $inst setPlacementStatus PLACED
  set x [expr {$x + 2 * $width}]
}

proc place_changed_cells {reference} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $reference $name]} continue
    if {[dict get $reference $name] eq [placement_of $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

place_changed_cells $a0_placement
connect_supplies

# REPAIR
# Unchanged nets keep the A0 layout's extracted wires, and the new ones are estimated from placement. Repair
# sizes and buffers only: no pin swap, gate clone or buffer removal, which would move more of A0's logic.
set eco_placement {}
foreach inst [$block getInsts] {
  if {![physical_cell $inst]} {
    dict set eco_placement [$inst getName] [placement_of $inst]
  }
}
# A0's SPEF is read for the nets that the change leaves alone. Nets with a new or removed pin keep their estimate:
# read over them, A0's wires hid the copied gates' loads on the A0 drivers that they share, and ECO 1's first
# finish read -230.6 ps where this stage had read +12.0 ps (r27).
set estimated $touched_nets
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set estimated [[$iterm getNet] getName] 1
    }
  }
}
proc filtered_spef {source target skip} {
  set in [open $source]
  set out [open $target w]
  set names {}
  set skipping 0
  set skipped 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
      set skipping [expr {[dict exists $names $index] && [dict exists $skip [dict get $names $index]]}]
      incr skipped $skipping
    }
    if {!$skipping} {
      puts $out $line
    }
    if {$skipping && $line eq "*END"} {
      set skipping 0
    }
  }
  close $in
  close $out
  return $skipped
}
set a0_spef $build_dir/a0_untouched.spef
set skipped [filtered_spef $a0_dir/final.spef $a0_spef $estimated]
puts "$eco_label: A0's wires kept on every net but [dict size $estimated] ($skipped found in its SPEF)"
estimate_parasitics -placement
read_spef $a0_spef
read_constraints
report_worst_slack -max -digits 1 > $reports/eco_b0_wns.txt
report_worst_slack -min -digits 1 >> $reports/eco_b0_wns.txt

# A0 signed off with a few ps of setup and hold to spare, so the flow's margins (30 and 10 ps) would send repair
# over paths that the change does not reach. Setup is repaired to 0 and hold to eco_hold_repair_margin.
set eco_hold_repair_margin 5
repair_design -slew_margin 10 -cap_margin 10
# ECO_SETUP_BUFFERS=0 mends setup by Vt swaps and sizing alone, for a patch whose copies leave little of the 300.
set setup_buffering [expr {[info exists ::env(ECO_SETUP_BUFFERS)] ? $::env(ECO_SETUP_BUFFERS) : 1}]
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  {*}[expr {$setup_buffering ? {} : {-skip_buffering}}]
repair_timing -hold -hold_margin $eco_hold_repair_margin -max_buffer_percent $hold_buffer_percent -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal
report_worst_slack -max -digits 1 >> $reports/eco_b0_wns.txt
report_worst_slack -min -digits 1 >> $reports/eco_b0_wns.txt

place_changed_cells $eco_placement
check_placement
connect_supplies

# CELLS ADDED, MOVED AND REMOVED
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  if {[physical_cell $inst]} continue
  set name [$inst getName]
  if {![dict exists $a0_placement $name]} {
    incr added
  } else {
    lassign [dict get $a0_placement $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  if {![dict exists $a0_placement $name] || [dict get $a0_placement $name] ne [placement_of $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set removed_total 0
foreach name [dict keys $a0_placement] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_total
  }
}
set summary [format "%s: %d cells added (%d flops, %d copied gates), %d moved, %d resized, %d removed" $eco_label \
  $added [llength $new_flops] $copied $moved $resized $removed_total]
puts $summary
if {$added + $moved > 300} {
  error "$eco_label: $added cells added and $moved moved, over the 300 that an ECO may add or move"
}

# SCAN CHAIN REPORT
# A0's report with the grown chain's length; the shift check reads it.
set chain_file [open $a0_dir/reports/scan_chains.txt]
set chain_rows [split [string trimright [read $chain_file] \n] \n]
close $chain_file
# A chain's next flop is the one whose SI the QN reaches, through the hold buffers that the flow put on the way.
proc scan_successor {flop} {
  set queue [list [[$flop findITerm QN] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return $load
      }
      if {[regexp {^(BUF|HB)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

set grown {}
dict for {name flops} $chain_entries {
  set flop [$block findInst $name]
  while {[set next [scan_successor $flop]] ne ""} {
    set flop $next
  }
  dict incr grown [$flop getName] [llength $flops]
}
set chain_file [open $reports/scan_chains.txt w]
foreach row $chain_rows {
  if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $row -> index domain length first last] \
    && [dict exists $grown $last]} {
    set row [format "%-5s  %-8s  %6s  %s  %s" $index $domain [expr {$length + [dict get $grown $last]}] $first $last]
    dict unset grown $last
  }
  puts $chain_file $row
}
close $chain_file
if {[dict size $grown]} {
  error "$eco_label: no chain in A0's report ends on [dict keys $grown]"
}

# ROUTING
# Wires come off every net and the level is routed again on the incremental global routes, as in the A0 ECO
# stage. Routed in place, with only the touched nets' wires off, ECO 1's route stopped on DRT-1231 at the scan
# enable pins of untouched flops in three attempts in a row (r27). ECO_REROUTE=touched routes in place.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "all"}]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {$reroute ne "all" && ![dict exists $touched_nets [$net getName]]} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
global_route -end_incremental
puts "$eco_label: $rerouted nets routed again ($reroute), [llength $new_nets] new"

repair_antennas -iterations 5 -ratio_margin 30
check_antennas

# The router can stop with DRT-1231 on a pin without access point, on a net that was not touched. It names the
# pin only in the log, so the script reads its own log, takes the wires off that pin's net too and routes again.
set log_file $build_dir/logs/5_2_eco_b0.log
for {set attempt 0} {1} {incr attempt} {
  set failed [catch {
    detailed_route \
      -output_drc $reports/eco_route_drc.rpt \
      -drc_report_iter_step 1 \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $log_file]]
  if {$attempt >= 4 || ![llength $pins]} {
    error "$eco_label detailed route: $message"
  }
  set pin_name [lindex $pins end]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "$eco_label detailed route: $pin_name has no access point; net [$net getName] is routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
check_antennas

source flow/route_markers.tcl
set markers [route_markers $reports/eco_route_drc.rpt]
puts "$eco_label detailed route: $markers markers"
set counts [open $reports/eco_b0_cells.txt w]
puts $counts $summary
puts $counts "$eco_label: $rerouted nets routed again ($reroute), $markers router markers"
close $counts
if {$markers > 0} {
  save_stage 5_2_route_markers.odb
  error "$eco_label detailed route left $markers markers ($reports/eco_route_drc.rpt); the database is in 5_2_route_markers.odb"
}

# The routed B0 database takes the place of the level's detailed route, and the level's own ECO stage
# (flow/eco.tcl) closes it on extracted wires, as it closed A0.
save_stage 5_2_route.odb
