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
# write_timing_model gives each setup and hold constraint one value, at the input transition of the session; at
# an ideal transition, the constraints gave the top no penalty for the 376 ps of slew at u_bank1's
# wbus_data[167] in r18, where flat timing found 131 ps more delay inside. So each corner's view is written in two
# sessions (VIEW_PASS), merged by flow/merge_views.py:
#   setup: view_input_transition at every data input, for the setup constraints;
#   hold:  an ideal input transition, for the hold constraints, the arcs and the clock tree paths.
# The merged view asks for at most view_input_transition at each data input (max_transition), so that its setup
# constraints stand for every slew that the top may give. write_timing_model leaves out the SDC's on-chip derates
# (a pass without them wrote the same numbers): the top derates the view's arcs as its own cells, and the
# constraints carry none of the partition's own derates, which only flat timing judges.
set pass $::env(VIEW_PASS)
set view_input_transition $::env(VIEW_INPUT_TRANSITION)
switch $pass {
  setup {
    set_input_transition $view_input_transition [all_inputs -no_clocks]
  }
  hold {}
  default {
    error "VIEW_PASS $pass: expected setup or hold"
  }
}
file mkdir $views/passes
write_timing_model -library_name ${level}_$corner -cell_name $level $views/passes/${level}_${corner}_$pass.lib

# ABSTRACT
# One session writes it; the outline, pins and obstructions are the same at every corner.
if {$corner eq [lindex $corners 0] && $pass eq "hold"} {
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
