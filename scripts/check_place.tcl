source flow/lib/stage.tcl
set mode $::env(MODE)
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [stage_file 3_place.odb]}]
read_corners $corners $vts $macros

set block [ord::get_db_block]
set failures 0

proc result {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
  if {!$ok} {
    incr ::failures
  }
}

# CONSTRAINTS
# A name that matches nothing is only a warning to the timer, so its messages are caught and counted here.
utl::teeStringBegin
set read_error [catch {read_sdc [dict get $modes $mode]} message]
set sdc_log [utl::teeStringEnd]
result [expr {!$read_error}] "$mode constraints read [expr {$read_error ? "with an error: $message" : "cleanly"}]"
set unmatched [regexp -all -line {STA-0\d+.*not found} $sdc_log]
result [expr {$unmatched == 0}] "$mode constraints: $unmatched names that match nothing"

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave the gated registers
# unclocked in shift. The check frees the enable there, so that both the shift and the functional paths are seen.
if {$mode in $free_enable_modes} {
  unset_case_analysis [get_ports $scan_enable_port]
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports $scan_enable_port]
}

set_flow_rc
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks -multiple_clock
set setup_log [string trim [utl::teeStringEnd]]
result [expr {$setup_log eq ""}] "$mode check_setup [expr {$setup_log eq "" ? "clean" : "reports:\n$setup_log"}]"

# MACROS
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  result [expr {[$inst isFixed]}] "$name is fixed"
  result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax]
    && [$box yMax] <= [$core yMax]}] "$name inside the core"
  result [expr {[$inst getOrient] in $macro_orientations}] "$name orientation [$inst getOrient] is one of $macro_orientations"
  result [expr {[$box xMin] % 54 == 0 && [$box yMin] % 48 == 0}] "$name on the site and M4 track grid"
  foreach {other other_box} $macro_boxes {
    result [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin]
      || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}] "$name clear of $other"
  }
  lappend macro_boxes $name $box
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
result [expr {$open_supplies == 0}] "$open_supplies supply pins without a supply net"
foreach net {VDD VSS} {
  utl::teeStringBegin
  set grid_error [catch {check_power_grid -net $net} message]
  set grid_log [utl::teeStringEnd]
  result [expr {!$grid_error && ![regexp {PSM-00(38|39|69)} $grid_log]}] "$net grid reaches every instance"
}

if {$failures} {
  puts "check_place $mode: $failures failures"
  exit 1
}
