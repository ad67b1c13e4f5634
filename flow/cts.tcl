source flow/lib/stage.tcl
source flow/lib/scan.tcl
open_stage 3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# SRAM CLOCK PINS
# The macros need 50 ps of hold at every corner. Their clock pins leave the tree builder, which would balance
# them with the flops, and hang on a branch of their own off the clock root, so they are clocked early.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macros} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# CLOCK TREE
# Wire estimates for the tree are on M5, where it is routed.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load

# SCAN CHAINS
stitch_scan_chains

# The port budgets now count from the registers' mean clock arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints

# SRAM CLOCK BRANCH
# A buffer beside each macro's clock pin, so that the branch's delay is in cells and scales with the corner as
# the tree's does, and one trunk buffer at their centre, fed from the port's net ahead of the tree's root.
# Delay buffers go in ahead of the trunk while the macros still lead the registers' mean clock arrival by
# sram_fast_lead at FF, for the macro's 50 ps of hold. The lead is about twice that at SS, where the address and
# write paths give it up and the read path gains it.
proc add_sram_branch_buffer {master input output location} {
  set block [ord::get_db_block]
  set index [incr ::sram_branch_length]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] sram_clk_buffer_$index]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc sram_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc sram_lead {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set macro [lindex [get_cells -filter "ref_name == [lindex $::macros 0]"] 0]
  set pin [get_pins -of_objects $macro -filter "lib_pin_name == $::sram_clock_pin"]
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  return [dict map {corner arrival} $arrivals {expr {([dict get $means $corner] - $arrival) * 1e12}}]
}

if {[llength $sram_clock_pins]} {
  set sram_branch_length 0
  set leaf 0
  set trunk_net [sram_clock_net sram_clk]
  set x 0
  set y 0
  foreach pin $sram_clock_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr x [expr {$pin_x / [llength $sram_clock_pins]}]
    incr y [expr {$pin_y / [llength $sram_clock_pins]}]
    set leaf_net [sram_clock_net sram_clk_leaf_[incr leaf]]
    $pin connect $leaf_net
    add_sram_branch_buffer $sram_branch_driver $trunk_net $leaf_net [list $pin_x $pin_y]
  }
  set sram_branch_location [list $x $y]
  set trunk [add_sram_branch_buffer $sram_branch_trunk [[$block findBTerm clk] getNet] $trunk_net $sram_branch_location]
  set lead [sram_lead]
  while 1 {
    puts [format "SRAM clock branch: %.1f ps ahead at SS, %.1f ps at FF" [dict get $lead slow] [dict get $lead fast]]
    set input [[$trunk findITerm A] getNet]
    set delayed [sram_clock_net sram_clk_delay_$sram_branch_length]
    [$trunk findITerm A] disconnect
    [$trunk findITerm A] connect $delayed
    set delay [add_sram_branch_buffer $sram_branch_delay $input $delayed $sram_branch_location]
    set next [sram_lead]
    if {[dict get $next fast] < $sram_fast_lead} {
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
      [$trunk findITerm A] connect $input
      incr sram_branch_length -1
      break
    }
    set lead $next
  }
  puts [format "SRAM clock branch: %d buffers, %.1f ps ahead of the registers' mean at SS, %.1f ps at FF" \
    $sram_branch_length [dict get $lead slow] [dict get $lead fast]]
}

# PARTITION CLOCK PINS
# The tree builder hangs the partitions on one macro tree and left the banks' clock pins up to 58 ps apart at SS
# (r15 tree stage: u_bank3 at 375 ps, u_bank0 at 433 ps), which every path from one bank through the top's read
# grant into another pays; leaves that drove two banks' pins over long wires gave them up to 228 ps of slew (r13).
# Copies of one partition share one internal tree, so their pins should be clocked together. Each copy's pin gets
# a driver of its own beside it, and delay buffers go in front of the earliest copy's driver until every copy lies
# within partition_clock_tolerance of the latest.
proc partition_pin_arrival {pin_name} {
  estimate_parasitics -placement
  ::clock_arrival::measure clk
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12}]
}

# A buffer of the given master goes in front of iterm, at the iterm's place; returns the buffer's input pin.
# The buffer's output net is NAME_net: a net and a cell of one name give a netlist that Yosys and Verilator
# refuse, and the sign-off's parasitics missed those nets (r18's top: u_bank0_clk_driver and three more).
proc insert_clock_buffer {iterm master name} {
  set block [ord::get_db_block]
  set input [$iterm getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $iterm disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

set partition_heads [dict create]
foreach master [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in [partitions] ? [[$inst getMaster] getName] : [continue]}
}]] {
  set copies [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
  }]]
  if {[llength $copies] < 2} continue
  set heads [dict create]
  foreach copy $copies {
    set pin [[$block findInst $copy] findITerm $partition_clock_pin]
    dict set heads $copy [insert_clock_buffer $pin $partition_clock_driver ${copy}_clk_driver]
    dict set partition_heads $copy [dict get $heads $copy]
  }
  set added 0
  while 1 {
    set arrivals [dict create]
    foreach copy $copies {
      dict set arrivals $copy [partition_pin_arrival $copy/$partition_clock_pin]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
    puts [format "Partition clock pins of %s at SS: %s" $master [join [lmap {copy time} $arrivals {
      format "%s %.1f ps" $copy $time
    }] ", "]]
    if {$latest - [dict get $arrivals $earliest] <= $partition_clock_tolerance || $added >= $partition_clock_buffers} {
      break
    }
    dict set heads $earliest [insert_clock_buffer [dict get $heads $earliest] $partition_clock_delay \
      ${earliest}_clk_delay_[incr added]]
  }
  puts "Partition clock pins of $master: a driver each and $added delay buffers"
}

# PARTITION FLOPS AGAINST THE TOP'S REGISTERS
# The tree builder sees a partition's clock pin behind its input buffer, not the tree inside, and clocked the
# update partition's flops 160 ps ahead of the top's registers at SS (r27's first top: pin at 319 ps, 340 ps of
# tree inside, the registers' mean at 845 ps), which every path into it paid. Where a level sets
# partition_level_tolerance, each partition copy without a driver gets one, and delay buffers go in front of it
# until the pin's arrival plus the view's longest clock tree path at SS comes within that tolerance of the
# registers' mean.
proc partition_tree_path {master} {
  set file [open build/$master/views/${master}_slow.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$::partition_clock_pin\")" $text]
  set start [expr {$start < 0 ? -1 : [string first max_clock_tree_path $text $start]}]
  if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "partition $master: no max_clock_tree_path on $::partition_clock_pin in its slow view"
  }
  return $value
}

proc registers_mean {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name registers means
  return [expr {[dict get $means slow] * 1e12}]
}

if {[info exists partition_level_tolerance]} {
  foreach inst [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in [partitions] ? [$inst getName] : [continue]}
  }]] {
    set master [[[$block findInst $inst] getMaster] getName]
    set tree_path [partition_tree_path $master]
    if {![dict exists $partition_heads $inst]} {
      set pin [[$block findInst $inst] findITerm $partition_clock_pin]
      dict set partition_heads $inst [insert_clock_buffer $pin $partition_clock_driver ${inst}_clk_driver]
    }
    set added 0
    while 1 {
      set flops [expr {[partition_pin_arrival $inst/$partition_clock_pin] + $tree_path}]
      set mean [registers_mean]
      puts [format "Partition flops of %s at SS: %.1f ps (%.1f ps of tree inside), registers' mean %.1f ps" \
        $inst $flops $tree_path $mean]
      if {$flops >= $mean - $partition_level_tolerance || $added >= $partition_clock_buffers} {
        break
      }
      dict set partition_heads $inst [insert_clock_buffer [dict get $partition_heads $inst] $partition_clock_delay \
        ${inst}_clk_level_[incr added]]
    }
    puts "Partition flops of $inst: $added delay buffers"
  }
}

# PORT REGISTER CLOCK WINDOW
# Sign-off holds every port register's clock arrival within 5% of the period of the port registers' mean at each
# corner (clocks port_skew). With leaves of up to 12 sinks within 30 um, the bank's clock-pin slew passed but one
# port register, md_rsp_fences[50], came 58.4 ps ahead of the mean at SS (bank trial on d58601e's files). Where a
# level sets port_clock_window (ps), each leaf net's port registers that lead the mean by more than that at any
# corner get a delay buffer of their own in front of them, until none does or port_clock_rounds is reached.
# Buffers can only delay, so a late register is reported and left as it is.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni [list $::scan_enable_port]} { lappend inputs $port }
  }
  set clock_pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/$::register_clock_pin]
    if {$clock_pin ne ""} { dict set clock_pins [get_full_name $clock_pin] $clock_pin }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    dict set clock_pins [get_full_name $pin] $pin
  }
  return [dict values $clock_pins]
}

# Clock gates are no sinks of the tree and are left out, as sign-off leaves them out of the mean.
proc port_clock_arrivals {pins} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name registers means
  set times {}
  dict for {pin corners} $registers { dict set times [get_full_name $pin] $corners }
  set arrivals {}
  foreach pin $pins {
    set key [get_full_name $pin]
    if {[dict exists $times $key]} { dict set arrivals $pin [dict get $times $key] }
  }
  return $arrivals
}

# PORT REGISTERS BEHIND CLOCK GATES
# The tree builder balances a gated branch against the free sinks with delay buffers ahead of the gate, from its own
# estimate of the gate and the branch below it. In r29's top that left the update port's 120 request registers and
# the host response head up to 66.7 ps after the port registers' mean at SS, past sign-off's 55.6 ps, and delay
# buffers can only make the others later still. Where a level sets port_gate_window (ps), each gate whose port
# registers lag the mean at SS by more than that takes its clock from the input of the buffer that drives it, one
# level up the tree, for at most port_gate_rounds levels. On r29's tree this took four gates up by one or two
# levels, and the port registers then lay from 19.4 ps ahead of their mean to 30.1 ps after it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock gate that a register's clock pin hangs below, through clock buffers only, or "".
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![string match BUF* $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

if {[info exists port_gate_window]} {
  set port_pins [port_registers]
  for {set round 1} {$round <= $port_gate_rounds} {incr round} {
    set arrivals [port_clock_arrivals $port_pins]
    set sum 0.0
    dict for {pin times} $arrivals { set sum [expr {$sum + [dict get $times slow]}] }
    set mean [expr {$sum / [dict size $arrivals]}]
    set gates {}
    dict for {pin times} $arrivals {
      set lag [expr {([dict get $times slow] - $mean) * 1e12}]
      if {$lag <= $port_gate_window} continue
      set clock_iterm [[sta::sta_to_db_inst [$pin instance]] findITerm $register_clock_pin]
      if {$clock_iterm eq "NULL"} continue
      set gate [clock_gate_above $clock_iterm]
      if {$gate ne ""} { dict lappend gates [$gate getName] $lag }
    }
    puts [format "Port registers behind clock gates, round %d: mean %.1f ps at SS, %d gates lag by over %.0f ps" \
      $round [expr {$mean * 1e12}] [dict size $gates] $port_gate_window]
    set moved 0
    dict for {name lags} $gates {
      set clock_iterm [[$block findInst $name] findITerm $clock_gate_pin]
      set leaf [$clock_iterm getNet]
      set buffer [net_driver $leaf]
      if {$buffer eq "" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
        puts "  $name: no buffer ahead of the gate, left"
        continue
      }
      set buffer [$buffer getInst]
      $clock_iterm disconnect
      $clock_iterm connect [[$buffer findITerm A] getNet]
      puts [format "  %s: %d registers up to %.1f ps late, clock taken ahead of %s" $name [llength $lags] \
        [tcl::mathfunc::max {*}$lags] [$buffer getName]]
      # A leaf buffer left without loads goes with its net.
      if {[llength [$leaf getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $leaf
      }
      incr moved
    }
    if {!$moved} break
  }
  set arrivals [port_clock_arrivals $port_pins]
  set times [lmap {pin corners} $arrivals { expr {[dict get $corners slow] * 1e12} }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "Port registers at SS: mean %.1f ps, earliest %.1f ps, latest %.1f ps" $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

if {[info exists port_clock_window]} {
  set port_pins [port_registers]
  set delay_index 0
  for {set round 0} {$round <= $port_clock_rounds} {incr round} {
    set arrivals [port_clock_arrivals $port_pins]
    set means {}
    foreach corner $corners {
      set sum 0.0
      dict for {pin times} $arrivals { set sum [expr {$sum + [dict get $times $corner]}] }
      dict set means $corner [expr {$sum / [dict size $arrivals]}]
    }
    set early {}
    set late 0
    dict for {pin times} $arrivals {
      set lead 0.0
      set lag 0.0
      foreach corner $corners {
        set offset [expr {([dict get $times $corner] - [dict get $means $corner]) * 1e12}]
        set lead [expr {max($lead, -$offset)}]
        set lag [expr {max($lag, $offset)}]
      }
      if {$lead > $port_clock_window} {
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend early $net $pin
      }
      if {$lag > $port_clock_window} { incr late }
    }
    set count [llength [concat {*}[dict values $early]]]
    puts [format "Port register clocks, round %d: %d registers, mean %s; %d lead by over %.0f ps on %d nets, %d lag" \
      $round [dict size $arrivals] [join [lmap {corner mean} $means { format "%s %.1f ps" $corner [expr {$mean * 1e12}] }] ", "] \
      $count $port_clock_window [dict size $early] $late]
    if {!$count || $round == $port_clock_rounds} break
    dict for {net pins} $early {
      # The early registers move from the leaf net to a new net, driven by a delay buffer on the leaf net at
      # their centre.
      set iterms [lmap pin $pins { [sta::sta_to_db_inst [$pin instance]] findITerm $::register_clock_pin }]
      set leaf [[lindex $iterms 0] getNet]
      set x [expr {[tcl::mathop::+ {*}[lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]] / [llength $iterms]}]
      set y [expr {[tcl::mathop::+ {*}[lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]] / [llength $iterms]}]
      incr delay_index
      set delayed [odb::dbNet_create $block port_clk_delay_${delay_index}_net]
      $delayed setSigType CLOCK
      set buffer [odb::dbInst_create $block [$db findMaster $port_clock_delay] port_clk_delay_$delay_index]
      [$buffer findITerm A] connect $leaf
      [$buffer findITerm Y] connect $delayed
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $delayed
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  puts "Port register clocks: $delay_index delay buffers"
}

connect_supplies
detailed_placement

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_worst_slack -max -digits 1 > $reports/tree_wns.txt
report_worst_slack -min -digits 1 >> $reports/tree_wns.txt
save_stage 4_1_tree.odb

# CLOCK CELLS KEPT
# Where a level sets keep_clock_cells, the repairs leave every buffer and inverter that drives a clock net, and
# the buffers ahead of a partition's clock pin, as the tree built them. In r27's first top the setup repair moved
# the update partition's branch (the root, a leaf and a delay buffer) to SLVT, which launched the partition's
# outputs earlier and clocked its flops earlier still against every path into it. Clock gates stay free, since
# repair_design stops when it can't buffer the enable of a kept gate (RSZ-3006).
if {[info exists keep_clock_cells]} {
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        dict set kept [$iterm getInst] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [partitions]} continue
    set net [[$inst findITerm $partition_clock_pin] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      dict set kept $driver 1
      set net [[$driver findITerm A] getNet]
    }
  }
  foreach inst [dict keys $kept] {
    $inst setDoNotTouch 1
  }
  puts "Clock cells kept from the repairs: [dict size $kept]"
}

# SETUP AND HOLD REPAIR
# No optimize_mirroring here or at placement: it visits nets of equal wire length in the order of a hash table
# keyed by address, so two chained cells of one tie were mirrored either way on identical inputs (r24's top).
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
connect_supplies
estimate_parasitics -placement

# REPORTS
report_worst_slack -max -digits 1 > $reports/cts_wns.txt
report_tns -digits 1 >> $reports/cts_wns.txt
report_worst_slack -min -digits 1 >> $reports/cts_wns.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold_paths.txt
report_design_area

save_stage 4_2_cts.odb
