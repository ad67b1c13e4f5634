source flow/lib/stage.tcl
source flow/lib/scan.tcl
open_stage 2_floorplan.odb

# SCAN FLOPS
swap_scan_flops $scan_enable_port

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so the scan enable gets its buffer by name.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $scan_enable_port \
  -buffer_name input_$scan_enable_port -net_name ${scan_enable_port}_buffered

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# LOOPS THROUGH THE TOP
# Where the level lists partition_loops, pairs of a partition's output and input pins, the gates on the paths
# between the two pins of each copy go beside those pins, just outside the partition, and the legaliser takes
# them to rows. The placer had put the read grant's gates of each bank with the read bus logic that they also
# drive, up to about 100 um from the bank's edge, and the loop from u_bank0/rd_valid through them into its
# rd_grant missed setup by 27.3 ps at the tree stage of r30's first top. Only combinational cells move.
proc place_partition_loops {pairs} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::partitions} continue
    foreach {output input} $pairs {
      set out_iterm [$inst findITerm $output]
      set in_iterm [$inst findITerm $input]
      if {$out_iterm eq "NULL" || $in_iterm eq "NULL"} continue
      set behind {}
      foreach cell [get_fanin -to [get_pins [$inst getName]/$input] -flat -only_cells] {
        dict set behind [get_full_name $cell] 1
      }
      set gates {}
      foreach cell [get_fanout -from [get_pins [$inst getName]/$output] -flat -only_cells] {
        set gate [$block findInst [get_full_name $cell]]
        if {$gate eq "NULL" || ![dict exists $behind [$gate getName]]} continue
        if {[$gate getName] eq [$inst getName]} continue
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$gate getMaster] getName]]} continue
        lappend gates $gate
      }
      set x 0
      set y 0
      foreach iterm [list $out_iterm $in_iterm] {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 4}]
        incr y [expr {([$box yMin] + [$box yMax]) / 4}]
      }
      # Just outside the nearest edge, as for the partition input buffers below
      set outline [$inst getBBox]
      set gaps [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
        [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
      set step [expr {3 * $dbu}]
      switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$outline xMin] - $step}] }
        1 { set x [expr {[$outline xMax] + $step}] }
        2 { set y [expr {[$outline yMin] - $step}] }
        3 { set y [expr {[$outline yMax] + $step}] }
      }
      foreach gate $gates {
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
      }
      puts [format "Partition loop %s/%s to %s: %d gates placed at (%.1f, %.1f) um: %s" [$inst getName] $output \
        $input [llength $gates] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [join [lmap gate $gates { $gate getName }] " "]]
    }
  }
}
if {[info exists partition_loops]} {
  place_partition_loops $partition_loops
  estimate_parasitics -placement
}

# PARTITION INPUT BUFFERS
# Where the level sets partition_input_buffer, each data input of a partition whose driver lies more than
# partition_input_distance um away gets a buffer of its own just outside the partition's edge. They are not
# dont_touch, since repair_design then stops when it buffers the net that drives them (RSZ-3006), so timing
# repair may take some out again; the stage prints how many it kept. A partition's view holds its setup
# constraints for input slews up to its max_transition (flow/levels.mk); at the top, the placement's estimate saw 8 bank inputs over 60 ps where the
# global routes read 150 (up to 97.6 ps), and the repair on global routes took about 3.5 minutes a net (r21).
proc buffer_partition_inputs {master_name distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set limit [expr {$distance * $dbu}]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::partitions} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getBBox]
        }
      }
      foreach bterm [$net getBTerms] {
        set driver [$bterm getBBox]
      }
      if {$driver eq ""} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set dx [expr {abs($x - ([$driver xMin] + [$driver xMax]) / 2)}]
      set dy [expr {abs($y - ([$driver yMin] + [$driver yMax]) / 2)}]
      if {$dx + $dy <= $limit} continue
      # Just outside the nearest edge of the partition; the legaliser takes it to a row.
      set gaps [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
        [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
      set edge [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
      set step [expr {2 * $dbu}]
      switch $edge {
        0 { set x [expr {[$outline xMin] - $step}] }
        1 { set x [expr {[$outline xMax] + $step}] }
        2 { set y [expr {[$outline yMin] - $step}] }
        3 { set y [expr {[$outline yMax] + $step}] }
      }
      set name partition_input_[incr count]
      set buffer [odb::dbInst_create $block $master $name]
      set buffered [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
      $iterm connect $buffered
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  connect_supplies
  puts "Partition inputs: $count buffers of $master_name"
}
if {[info exists partition_input_buffer]} {
  buffer_partition_inputs $partition_input_buffer $partition_input_distance
  # The new cells and nets leave the placement parasitics stale (EST-0104 in repair_design).
  estimate_parasitics -placement
}

# ELECTRICAL REPAIR
repair_design
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -repair_tns 100
detailed_placement
check_placement
connect_supplies
estimate_parasitics -placement

# REPORTS
if {[info exists partition_input_buffer]} {
  puts "Partition inputs: [llength [get_cells -quiet partition_input_*]] buffers kept"
}
set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/place_wns.txt
report_tns -digits 1 >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_design_area

save_stage 3_place.odb
