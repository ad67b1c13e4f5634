source flow/lib/stage.tcl
open_stage 4_2_cts.odb
set reports $build_dir/reports

# GLOBAL ROUTE
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $route_adjustment
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $reports/route_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_wns.txt
report_tns -digits 1 >> $reports/groute_wns.txt
report_worst_slack -min -digits 1 >> $reports/groute_wns.txt

# PARTITION INPUT DRIVERS
# The partitions' views limit each input's transition to the one at which their setup constraints were
# written. repair_design on global routes legalised the whole top for each such pin that it buffered, about two
# minutes a net (r21), so the buffers that drive these pins are sized up here instead, by the ratio of slew to
# target, and legalised with the repair below. Bank inputs load up to 38 fF.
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
if {[info exists partition_input_slew_target]} {
  set block [ord::get_db_block]
  size_partition_input_drivers $partition_input_slew_target $partition_input_drivers
  # The new masters leave the parasitics marked stale (EST-0104 in repair_design), which a global-route
  # estimate alone does not clear; the routes still stand.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# REPAIR ON GLOBAL ROUTES
# The repaired netlist is routed again in full, since the incremental global route stopped on a negative edge
# usage (GRT-0229). A second round on the new routes stopped on EST-0104 (inconsistent parasitics state), so
# the remaining misses are left to the ECO stage.
# Slew is repaired to a margin below the limit, since the routed nets read slower than their global routes:
# repaired to the limit itself, 50 pins of the bank, 36 of the update partition and 78 of the top ended over
# 320 ps at SS in sign-off (r08, r10, r11).
proc repair_on_routes {} {
  repair_design -slew_margin $::slew_margin
  repair_timing -setup -repair_tns 100 {*}$::groute_setup_options
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
  detailed_placement
  global_route \
    -congestion_iterations 50 \
    -congestion_report_file $::reports/route_congestion_repair.rpt
  connect_supplies
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1 >> $::reports/groute_wns.txt
  report_tns -digits 1 >> $::reports/groute_wns.txt
  report_worst_slack -min -digits 1 >> $::reports/groute_wns.txt
}
set groute_setup_options [expr {[info exists groute_keep_buffers] ? "-skip_buffer_removal" : ""}]
repair_on_routes

# Drivers that the repair left over the target at partition inputs are sized up once more. The global routes
# are made again for the reports alone, since the detailed route stage makes its own.
if {[info exists partition_input_slew_target]} {
  size_partition_input_drivers $partition_input_slew_target $partition_input_drivers
  detailed_placement
  global_route -congestion_iterations 50
  connect_supplies
  estimate_parasitics -global_routing
  puts "Partition inputs over $partition_input_slew_target ps: [llength [partition_input_slews $partition_input_slew_target]]"
  report_worst_slack -max -digits 1 >> $reports/groute_wns.txt
  report_tns -digits 1 >> $reports/groute_wns.txt
  report_worst_slack -min -digits 1 >> $reports/groute_wns.txt
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/groute_paths.txt
save_stage 5_1_groute.odb
