source flow/lib/stage.tcl

read_platform $vts $macros
read_corners $corners $vts $macros
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints

source flow/$level/floorplan.tcl

save_stage 2_floorplan.odb
