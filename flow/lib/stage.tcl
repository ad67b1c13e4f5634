source [file join [file dirname [info script]] platform.tcl]

set level $::env(LEVEL)
set build_dir [file normalize build/$level]
file mkdir $build_dir
set_thread_count 4

source flow/$level/setup.tcl

proc stage_file {stage} {
  return $::build_dir/$stage
}

proc read_constraints {} {
  read_sdc $::sdc_file
  set_flow_rc
  set_flow_dont_use
  set_partition_latency
}

proc open_stage {stage} {
  read_db [stage_file $stage]
  read_corners $::corners $::vts $::macros
  read_constraints
}

proc save_stage {stage} {
  write_db [stage_file $stage]
}
