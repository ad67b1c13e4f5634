source flow/lib/stage.tcl

set corner $::env(VIEW_CORNER)
set views $build_dir/views
file mkdir $views

read_db $::env(VIEW_SOURCE)
read_corners [list $corner] $vts $macros
read_constraints
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# ABSTRACT
# One session writes it; the outline, pins and obstructions are the same at every corner.
if {$corner eq [lindex $corners 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
