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
# Sized before the repair on global routes and legalised with it (flow/partition_inputs.tcl): repair_design
# there legalised the whole top for each partition input that it buffered, about two minutes a net (r21).
source flow/partition_inputs.tcl
set block [ord::get_db_block]
if {[info exists partition_input_slew_limit]} {
  set partition_input_slew_target [expr {$partition_input_slew_limit * (100 - $slew_margin) / 100.0}]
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
if {[info exists partition_input_slew_limit]} {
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
