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

# ELECTRICAL REPAIR
repair_design
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement
connect_supplies
estimate_parasitics -placement

# REPORTS
set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/place_wns.txt
report_tns -digits 1 >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_design_area

save_stage 3_place.odb
