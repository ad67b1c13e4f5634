source flow/lib/stage.tcl
open_stage 5_2_route.odb
set reports $build_dir/reports

# PARASITICS
# Extracted in a session of its own, as sign-off extracts them, because extract_parasitics drops the router's
# patch wires from the database that this stage saves.
set ::env(EXTRACT_STAGE) 5_2_route.odb
set ::env(EXTRACT_SPEF) $build_dir/eco.spef
exec openroad -no_init -exit -threads 4 flow/extract.tcl >@ stdout 2>@ stderr
read_spef $build_dir/eco.spef
# The port budgets' reference register is chosen when the SDC is read, by the clock arrivals of that moment, so
# the SDC is read again on the extracted wires: read before them, it took a register 20 ps later than sign-off's
# and this stage saw +2.5 ps of hold where sign-off read -2.9 ps on the update partition's rd_data inputs (r14).
read_constraints
report_worst_slack -max -digits 1 > $reports/eco_wns.txt
report_tns -digits 1 >> $reports/eco_wns.txt
report_worst_slack -min -digits 1 >> $reports/eco_wns.txt

# SETUP REPAIR BY VT
# Cells on failing paths move to a faster Vt of the same footprint, so that every wire and pin stays where it
# is and the routes need no change. Paths within eco_setup_margin of failing count as failing, since sign-off's
# extraction read the bank 8 ps slower than this stage's (r08: +0.1 here, -8.1 ps in sign-off). repair_timing
# limited to matching footprints stopped on signal 11, so setup is mended by swaps alone; buffers for slew and
# hold follow below.
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Cells that drive a clock net stay at their Vt: paths from input ports start at a reference register's clock,
# so the clock buffers lie on them, and 15 of the bank's that moved to LVT spread its port registers' clock by
# 88.6 ps at SS (r13, sign-off clocks port_skew).
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
puts "ECO: [dict size $clock_cells] cells drive clock nets and keep their Vt"

# Paths into a partition can take a wider margin (eco_partition_setup_margin): before the views carried the
# partition's own on-chip derates, flat timing read the top's bank_md_tag registers into u_bank3's held_fences
# 7.0 ps short at SS where the top's own run passed them (r22).
set partition_inputs {}
if {[info exists eco_partition_setup_margin]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend partition_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  puts "ECO: [llength $partition_inputs] partition inputs take a setup margin of $eco_partition_setup_margin ps"
}

# The cells of each search are taken before the next one, since a search frees the path ends of the one before.
proc eco_path_cells {cells path_ends} {
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || ![$inst is_leaf]} continue
      dict set cells [get_full_name $inst] $inst
    }
  }
  return $cells
}

proc eco_setup_cells {} {
  set cells [eco_path_cells {} [find_timing_paths -path_delay max -group_path_count $::eco_paths \
    -endpoint_path_count 1 -slack_max $::eco_setup_margin]]
  if {[llength $::partition_inputs]} {
    set cells [eco_path_cells $cells [find_timing_paths -path_delay max -to $::partition_inputs \
      -group_path_count $::eco_paths -endpoint_path_count 1 -slack_max $::eco_partition_setup_margin]]
  }
  return $cells
}

set swapped 0
set originals {}
for {set round 0} {$round < $eco_rounds} {incr round} {
  set cells [eco_setup_cells]
  set changed 0
  dict for {name inst} $cells {
    if {[dict exists $clock_cells $name]} continue
    set original [get_property [get_cells $name] ref_name]
    set master [faster_master $original]
    if {$master eq "" || [get_lib_cells -quiet */$master] eq ""} continue
    dict lappend originals $name $original
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    incr changed
  }
  puts "ECO round $round: [dict size $cells] cells on failing paths, $changed moved to a faster Vt"
  incr swapped $changed
  if {!$changed} break
}
puts "ECO: $swapped Vt swaps"

# A swapped cell on a path that now misses hold, or comes within eco_hold_margin of it, goes back one Vt toward
# its own, since hold would need new cells. Without the margin the update partition's port paths read -3.7 ps of
# hold at FF in sign-off (r13) where this stage saw none below 0. Each round steps back one swapped cell on each
# such path, the one with the most setup slack at its pins, so that the cells that setup needs go back last.
# Stepping back every swapped cell of the path at once, and a cell once for each of its pins on the path, sent the
# update partition's stage_data_q[92] from SLVT to RVT in r17 and r20 (setup -1.9 ps at SS): it launches a shift
# path into eng_wdata[140]'s scan input with 4.6 ps of hold, and its clock and output pins each stepped it back.
# On that database this rule steps it back once, to LVT (setup +6.7 ps, hold +11.4 ps on that shift path), and 10
# cells in all where the old one stepped back 14.
# Slack is read from the worst path through each pin (or ending at it): after the swaps, the pins' own
# slack_max properties left the timer's worst slack at -790.6 ps on a database whose worst path read +6.7 ps.
proc setup_slack_of_cell {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin is_clock]} continue
    set ends [find_timing_paths -path_delay max -through $pin]
    if {![llength $ends] && [get_property $pin direction] eq "input"} {
      set ends [find_timing_paths -path_delay max -to $pin]
    }
    if {[llength $ends]} {
      set worst [expr {min($worst, [get_property [lindex $ends 0] slack])}]
    }
  }
  return $worst
}

set restored 0
for {set round 0} {1} {incr round} {
  # The paths' swapped cells are listed before any slack is asked for, since a timing update invalidates the
  # path ends that find_timing_paths returned.
  set path_cells {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count $eco_paths -endpoint_path_count 1 \
    -slack_max $eco_hold_margin] {
    set names {}
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || ![$inst is_leaf]} continue
      set name [get_full_name $inst]
      if {[dict exists $originals $name] && $name ni $names} {
        lappend names $name
      }
    }
    if {[llength $names]} {
      lappend path_cells $names
    }
  }
  set chosen {}
  foreach names $path_cells {
    set best ""
    set best_slack -1e9
    foreach name $names {
      set slack [setup_slack_of_cell $name]
      if {$slack > $best_slack} {
        set best $name
        set best_slack $slack
      }
    }
    dict set chosen $best 1
  }
  if {![dict size $chosen]} break
  foreach name [dict keys $chosen] {
    set earlier [dict get $originals $name]
    replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $earlier end]] 0]
    if {[llength $earlier] > 1} {
      dict set originals $name [lrange $earlier 0 end-1]
    } else {
      dict unset originals $name
    }
  }
  incr restored [dict size $chosen]
  puts "ECO restore round $round: [dict size $chosen] cells back one Vt"
}
puts "ECO: $restored swaps undone for hold"

report_worst_slack -max -digits 1 >> $reports/eco_wns.txt
report_tns -digits 1 >> $reports/eco_wns.txt
report_worst_slack -min -digits 1 >> $reports/eco_wns.txt

# BUFFERS ON THE ROUTED DATABASE
# Swaps mend neither a long net's slew nor a hold miss; both need new cells, and new cells need routes. Every
# cell that the steps below neither add nor resize stays locked where it is.
proc eco_placement {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $insts
}

# The same settings serve every level: buffers are placed for slew and capacitance 10% inside the limits, and
# for hold 10 ps above it (flat timing read hold inside a bank 4 to 6 ps worse than the bank's own run, r13).
set eco_slew_margin 10
set eco_buffer_hold_margin 10

set block [ord::get_db_block]
set insts_before [eco_placement]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $route_adjustment
global_route -congestion_iterations 50
global_route -start_incremental

# Steps for the level's ports, where its setup asks for them (flow/eco_ports.tcl): buffer pairs on the paths that
# still fail after the swaps go first, then delay buffers on the clock pins of early port registers, ahead of the
# hold repair that their later clock may call for.
source flow/eco_ports.tcl
if {[info exists eco_buffer_pair_distance]} {
  eco_remove_buffer_pairs $eco_buffer_pair_margin $eco_paths $eco_buffer_pair_distance
}
if {[info exists eco_port_clock_target]} {
  foreach clock $eco_port_clocks {
    eco_balance_port_clocks $clock [lindex $corners 0] $eco_port_clock_target $eco_port_clock_cell \
      $eco_port_clock_buffers $eco_port_skip
  }
}

# Without a source of parasitics the resizer gives the nets that it makes no wire at all (EST-0027). They are
# estimated from placement, and the extracted wires are read again over the estimate for every routed net.
estimate_parasitics -placement
read_spef $build_dir/eco.spef
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_buffer_hold_margin -max_buffer_percent $hold_buffer_percent

# repair_timing delays a hold path only at its endpoint's input, and leaves it where that input also lies on a
# setup-critical path: the update partition's rd_data inputs reach stage_data_q through the gates that rd_valid
# enables, and kept -2.9 ps of hold at FF (r14). A delay buffer then goes in front of the first gate input along
# the hold path that has eco_hold_setup_room ps of setup slack to spare, one a path a round.
proc setup_slack_through {pin} {
  set ends [find_timing_paths -path_delay max -through $pin]
  if {![llength $ends]} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

proc delay_load_pin {pin index} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set input [$iterm getNet]
  set name eco_hold_delay_$index
  set net [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_hold_delay_cell] $name]
  $iterm disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

set eco_hold_delay_cell BUFx2_ASAP7_75t_R
# Paths from a partition can take a wider hold margin (eco_partition_hold_margin): flat timing read
# u_bank0/md_rsp_fences[33] into u_md_router.upd_md_rsp_fences[33] at -1.5 ps at FF where the top's run, on the
# bank's view, read +10.1 ps (r22).
set partition_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_cells [get_cells [$inst getName]]
  }
}
set eco_hold_setup_room 60
set delayed 0
for {set round 0} {$round < 6} {incr round} {
  set done {}
  set count 0
  # Each search's paths are taken as lists of pins before the next search, which frees its path ends.
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count $eco_paths -endpoint_path_count 1 \
    -slack_max $eco_buffer_hold_margin] {
    lappend paths [lrange [[$path_end path] pins] 1 end-1]
  }
  if {[info exists eco_partition_hold_margin]} {
    foreach path_end [find_timing_paths -path_delay min -from $partition_cells -group_path_count $eco_paths \
      -endpoint_path_count 1 -slack_max $eco_partition_hold_margin] {
      lappend paths [lrange [[$path_end path] pins] 1 end-1]
    }
  }
  foreach path_pins $paths {
    foreach pin $path_pins {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
      # The pins of a path from a partition include the clock cells ahead of its clock pin, which are kept: r30's
      # top stopped on u_update_clk_driver (ODB-0370).
      set iterm [sta::sta_to_db_pin $pin]
      if {[[$iterm getNet] getSigType] eq "CLOCK" || [[$iterm getInst] isDoNotTouch]} continue
      set name [get_full_name $pin]
      if {$name in $done} break
      if {[setup_slack_through $pin] > $eco_hold_setup_room} {
        delay_load_pin $pin [incr delayed]
        lappend done $name
        incr count
        break
      }
    }
  }
  puts "ECO hold round $round: $count delay buffers ahead of setup-critical endpoints"
  if {!$count} break
}

# PARTITION INPUT DRIVERS
# Drivers of partition inputs that the extracted wires bring within eco_slew_margin of the views' limit are
# sized up here (flow/partition_inputs.tcl), also where new buffers now drive them.
source flow/partition_inputs.tcl
if {[info exists partition_input_slew_limit]} {
  size_partition_input_drivers [expr {$partition_input_slew_limit * (100 - $eco_slew_margin) / 100.0}] \
    $partition_input_drivers
}

# Cells that neither changed nor are new are locked while the placer legalises the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $insts_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
connect_supplies

# EVERY NET ROUTED AGAIN
# The wires of every net are taken off and the whole level is routed again on the global routes. Routed in
# place, the router found access points only for the new and swapped cells, and on r24's top its repair passes
# ripped up an untouched register input and stopped on it (DRT-1231); after a retry, the clock root nets that
# it had loaded with their wires stayed 260 markers away from clean against the rails, while the same router
# routing them afresh at the detailed route stage left none.
set moved 0
dict for {name before} $insts_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {$before ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $insts_before]}]
global_route -end_incremental
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "ECO buffers: $added cells added, $moved cells moved or resized, $unrouted nets to route again"

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

# DETAILED ROUTE
# ECO_ROUTE_END_ITER cuts the router short, to see the stage fail on the markers that it leaves.
set end_iteration [expr {[info exists ::env(ECO_ROUTE_END_ITER)] ? $::env(ECO_ROUTE_END_ITER) : 64}]
detailed_route \
  -output_drc $reports/eco_route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $end_iteration \
  -verbose 1
check_antennas

# The stage fails when the router leaves markers, and keeps that database under a name of its own to be looked at.
source flow/route_markers.tcl
set markers [route_markers $reports/eco_route_drc.rpt]
puts "ECO detailed route: $markers markers"
if {$markers > 0} {
  save_stage 5_3_eco_markers.odb
  error "ECO detailed route left $markers markers ($reports/eco_route_drc.rpt); the database is in 5_3_eco_markers.odb"
}

save_stage 5_3_eco.odb
