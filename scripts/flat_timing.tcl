source flow/lib/platform.tcl
suppress_msg 1212

set out_root $::env(FLAT_OUT)
set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(FLAT_REPORTS)
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
set partitions {l2p_bank {u_bank0 u_bank1 u_bank2 u_bank3} l2p_update {u_update}}
set failures 0
file mkdir $report_dir

set mode_corner "$mode/$corner"
proc result {ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::mode_corner $message"
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "flat_timing $::mode_corner: $::failures failures"
    exit 1
  }
  puts "flat_timing $::mode_corner: PASS"
  exit 0
}

# INPUTS
set netlists {}
set spefs {}
set missing {}
foreach level [concat l2p_top [dict keys $partitions]] {
  dict set netlists $level $out_root/$level/layout/final.v
  # The sign-off command names its parasitics by process corner, the lumped fixture by the corner's own name
  set spef $out_root/$level/parasitics/[dict get {slow SS typical TT fast FF} $corner].spef
  if {![file isfile $spef]} {
    set spef $out_root/$level/parasitics/$corner.spef
  }
  dict set spefs $level $spef
  foreach file [list [dict get $netlists $level] [dict get $spefs $level]] {
    if {![file isfile $file] || [file size $file] == 0} {
      lappend missing $file
    }
  }
}
set listed [expr {[llength $missing] ? " ([join $missing {, }])" : ""}]
result [expr {[llength $missing] == 0}] \
  "inputs: [llength $missing] of 6 netlists and parasitics missing$listed, limit 0"
if {[llength $missing]} {
  finish
}

# LIBRARIES
# The kit's clock gate carries a falling arc conditioned on (ENA + !ENA * SE), which disables its default arc
# once scan_en is held at 1, so no rising edge would reach a gated register in shift. The copy drops that
# condition.
file mkdir $report_dir/liberty
foreach vt {RVT LVT SLVT} {
  foreach file [liberty_files $corner $vt] {
    if {[string match *_SEQ_* $file]} {
      set handle [open $file]
      set text [read $handle]
      close $handle
      set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      result [expr {$mended > 0}] "clock gate arcs mended in [file tail $file]: $mended, limit at least 1"
      set file $report_dir/liberty/[file tail $file]
      set handle [open $file w]
      puts -nonewline $handle $text
      close $handle
    }
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib

# NETLISTS
# The top's netlist holds the partitions as instances; the four banks share the one bank netlist.
foreach level [dict keys $netlists] {
  read_verilog [dict get $netlists $level]
}
set link_error [catch {link_design l2p_top} message]
result [expr {!$link_error}] "l2p_top linked [expr {$link_error ? "with an error: $message" : "with its partitions"}]"
if {$link_error} {
  finish
}
dict for {level instances} $partitions {
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    set bound [expr {[llength $cell] == 1 ? [get_property $cell ref_name] : "nothing"}]
    set cells [llength [get_cells -quiet $instance/*]]
    result [expr {$bound eq $level && $cells > 0}] "$instance is $bound with $cells cells, expected $level"
  }
}

# PARASITICS
# Read level by level (read_spef -path), a net that crosses a partition's edge keeps only the top's part of its
# wire, and the part inside the partition is lost: the bank's clock pin read 3.1 fF from the top's driver in r18's
# flat run against 26.6 fF in the bank's view. scripts/stitch_spef.py joins each partition net to the top net at
# its pin into one SPEF of the flat design, which is read instead.
set stitch_args [list [dict get $spefs l2p_top]]
dict for {level instances} $partitions {
  foreach instance $instances {
    lappend stitch_args $instance=[dict get $spefs $level]
  }
}
file mkdir $report_dir/spef
set flat_spef $report_dir/spef/flat_${mode}_$corner.spef
set stitch_error [catch {exec python3 scripts/stitch_spef.py $flat_spef {*}$stitch_args 2>@1} message]
result [expr {!$stitch_error}] "parasitics stitched [expr {$stitch_error ? "with an error: $message" : "into one SPEF: $message"}]"
if {$stitch_error} {
  finish
}
set spef_error [catch {read_spef $flat_spef} message]
result [expr {!$spef_error}] "flat parasitics [expr {$spef_error ? "not read: $message" : "read from $flat_spef"}]"

# Unloaded drivers (scan inputs of chains not yet stitched) have no wire to extract and are left out.
proc loaded {name} {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if {[llength $net] == 0} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  set missing_loaded {}
  set names [lmap line [regexp -all -inline -line {^ \S.*$} $annotation] {string trim $line}]
  foreach name $names {
    if {[loaded $name]} {
      lappend missing_loaded $name
    }
  }
  result [expr {[llength $names] == $unannotated + $partial && [llength $missing_loaded] == 0}] \
    "parasitics: [llength $missing_loaded] loaded drivers unannotated or partly annotated\
    ([expr {[llength $names] - [llength $missing_loaded]}] unloaded left out), limit 0"
  foreach name [lrange $missing_loaded 0 9] {
    puts "INFO $mode_corner parasitics missing at $name"
  }
} else {
  result 0 "parasitics: annotation report not understood: $annotation"
}

# CONSTRAINTS
# The top's port delays count from the mean clock arrival of its registers, which the SDC's helper finds once the
# tree is marked built. At the top's sign-off the partitions are macros, and the helper takes the top's own
# registers alone; in the flat netlist it would take the partitions' registers too, and moved the reference from
# the top's registers (775 ps late mean at SS) to a bank register at 612 ps in r18's flat run, which put 48.7 ps of
# hold misses on the top's input ports that the port budget does not set. So that the flat run judges the same
# budget, the helper's register list is cut to the top's own registers each time the SDC reads the helper.
proc top_registers_only {command code result op} {
  if {![string match *sdc.tcl* $command]} return
  # The helper defines its procedures afresh each time that it is read.
  if {[info commands ::clock_arrival::all_latencies] ne ""} {
    rename ::clock_arrival::all_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found [::clock_arrival::all_latencies $skip]
    set kept {}
    dict for {clock pins} $found {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        set inside 0
        foreach pattern $::partition_patterns {
          if {[string match $pattern $name]} { set inside 1 }
        }
        if {!$inside} { dict set kept $clock $pin $corners }
      }
    }
    return $kept
  }
}
set partition_patterns [lmap instance [concat {*}[dict values $partitions]] { string cat $instance /* }]
trace add execution source leave top_registers_only
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set sdc_error [catch {read_sdc constraints/l2p_top/$mode.sdc} message]
result [expr {!$sdc_error}] \
  "constraints/l2p_top/$mode.sdc read [expr {$sdc_error ? "with an error: $message" : "cleanly"}]"
if {$sdc_error} {
  finish
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "INFO $mode_corner port budget reference $key"
  }
}
result [expr {$clocks eq "propagated"}] "clocks $clocks, limit propagated"
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACK
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set summary {}
foreach {check bound} {setup max hold min} {
  set worst [ps [sta::worst_slack_cmd $bound]]
  set total [ps [sta::total_negative_slack_cmd $bound]]
  set violators [sta::endpoint_violation_count $bound]
  if {abs($worst) > 1e9} {
    set line "$check: no path timed"
  } else {
    set line "$check WNS $worst ps, TNS $total ps, $violators violating endpoints, limit slack >= 0"
  }
  result [expr {$worst >= 0 && $worst < 1e9}] $line
  lappend summary $line
}

# CLOCK LATENCY BY LEVEL
# Register clock pins are grouped into the top's, each partition's and the SRAMs' (inside the banks).
proc level_of {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "fakeram7_64x256"} {
    return sram
  }
  set path [get_full_name $cell]
  foreach instance {u_bank0 u_bank1 u_bank2 u_bank3 u_update} {
    if {[string match $instance/* $path]} {
      return $instance
    }
  }
  return top
}

set latency_lines {}
if {$clocks ne "propagated"} {
  lappend latency_lines "none: clocks $clocks"
}
foreach clock [expr {$clocks eq "propagated" ? [all_clocks] : {}}] {
  set name [get_name $clock]
  set early {}
  set late {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max]} continue
    set level [level_of $pin]
    dict lappend early $level $min
    dict lappend late $level $max
  }
  set lowest {}
  set highest {}
  foreach level {top u_bank0 u_bank1 u_bank2 u_bank3 u_update sram} {
    if {![dict exists $late $level]} continue
    set min [tcl::mathfunc::min {*}[dict get $early $level]]
    set max [tcl::mathfunc::max {*}[dict get $late $level]]
    set mean [expr {[tcl::mathop::+ {*}[dict get $late $level]] / [llength [dict get $late $level]]}]
    lappend lowest $min
    lappend highest $max
    lappend latency_lines [format "%-8s %-8s %6d pins  early min %7.1f  late mean %7.1f  late max %7.1f ps" \
      $name $level [llength [dict get $late $level]] $min $mean $max]
  }
  if {[llength $highest]} {
    lappend latency_lines [format "%-8s all levels: late max less early min %.1f ps" $name \
      [expr {[tcl::mathfunc::max {*}$highest] - [tcl::mathfunc::min {*}$lowest]}]]
  }
}
foreach line $latency_lines {
  puts "INFO $mode_corner latency $line"
}

# REPORTS
set report_file $report_dir/${mode}_$corner.txt
set report [open $report_file w]
puts $report "flat timing of l2p_top, mode $mode, corner $corner, clocks $clocks, from $out_root"
puts $report [join $summary \n]
puts $report "\nCLOCK LATENCY BY LEVEL\n[join $latency_lines \n]"
puts $report "\nCLOCK SKEW"
close $report
report_clock_skew -setup -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file
foreach {title bound} {"WORST SETUP PATHS" max "WORST HOLD PATHS" min} {
  set report [open $report_file a]
  puts $report "\n$title"
  close $report
  report_checks -path_delay $bound -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report_file
}
puts "INFO $mode_corner paths in $report_file"

finish
