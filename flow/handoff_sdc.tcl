source flow/lib/stage.tcl

# The hand-off SDC is the level's SDC as read on the routed database, with the port budgets' reference
# registers resolved.
set mode $::env(MODE)
read_db [stage_file 6_final.odb]
set ::clock_tree_built 1
read_corners [list [lindex $corners 0]] $vts $macros
set sdc_file [dict get $modes $mode]

# The flow's read_constraints frees the scan enable for the repairs; the hand-off keeps the mode's case analysis.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
write_sdc -digits 3 $build_dir/handoff/${level}_$mode.sdc
