source flow/lib/stage.tcl

set corner $::env(VIEW_CORNER)
set views $build_dir/views
file mkdir $views

# A driving cell on the clock port would count into every arc of the view, and the top adds its own drivers,
# so the view is written with ideal drivers at the ports.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# The views come from the routed database. VIEW_STAGE names an earlier stage with a clock tree, so that the
# top can start before the partition is routed, on wires estimated from placement.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final.odb"}]
read_db [stage_file $stage]
set ::clock_tree_built 1
read_corners [list $corner] $vts $macros
read_constraints
if {$stage eq "6_final.odb"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# ABSTRACT
# One session writes it; the outline, pins and obstructions are the same at every corner.
if {$corner eq [lindex $corners 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # The bloated obstructions reach 23 nm past the outline and cover the exits of the pins on that edge, so the
  # top's router finds no access point on them (DRT-0073). Each obstruction is clipped to the outline.
  set die [ord::get_die_area]
  set width [expr {[lindex $die 2] - [lindex $die 0]}]
  set height [expr {[lindex $die 3] - [lindex $die 1]}]
  set file [open $views/$level.lef]
  set lines [split [read $file] "\n"]
  close $file
  set clipped {}
  set in_obs 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [string trim $line] eq "END"} {
      set in_obs 0
    } elseif {$in_obs && [lindex $line 0] eq "RECT"} {
      lassign [lrange $line 1 4] x0 y0 x1 y1
      set line [format "     RECT  %g %g %g %g ;" [expr {max($x0, 0)}] [expr {max($y0, 0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    }
    lappend clipped $line
  }
  set file [open $views/$level.lef w]
  puts -nonewline $file [join $clipped "\n"]
  close $file
}
