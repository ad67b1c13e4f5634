source flow/lib/stage.tcl
open_stage 5_3_eco.odb
set block [ord::get_db_block]
set reports $build_dir/reports

# FILL
filler_placement $fill_cells
connect_supplies
check_placement

# NAMES
# A net that shares its name with an instance stops Yosys reading the netlist ("Cannot add cell ... a signal with
# the same name was already created"): the ECO stage's hold delay buffers and their output nets were both named
# eco_hold_delay_N, and sign-off's gate simulation of r23's first final database failed on them. Such nets take a
# _net suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL"} {
      error "finish: net $name shares an instance's name, and $new_name is taken"
    }
    $net rename $new_name
    incr renamed
  }
}
puts "finish: $renamed nets renamed that shared an instance's name"

# DATABASE, DEF AND NETLIST
save_stage 6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

# EXTRACTION
# The technology LEF gives the cuts no resistance, so they take the platform's estimates (setRC.tcl), in ohms.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
  [[[ord::get_db] getTech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
# The port budgets' reference register is chosen when the SDC is read, so it is read again on the extracted wires.
read_constraints

# REPORTS
report_worst_slack -max -digits 1 > $reports/final_wns.txt
report_tns -digits 1 >> $reports/final_wns.txt
report_worst_slack -min -digits 1 >> $reports/final_wns.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold_paths.txt
report_design_area

# SUMMARY
# Hold and clock buffers are counted by the names that repair and the tree builder give them.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set counts {}
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set logic_area [expr {$logic_area + $area}]
  dict incr counts cells
  foreach {kind pattern} {hold hold* clock clkbuf_* tap TAP_* sram_clock sram_clk_buffer_*} {
    if {[string match $pattern [$inst getName]]} {
      dict incr counts $kind
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/final_summary.txt w]
foreach kind {cells hold clock tap sram_clock} {
  puts $summary [format "%-22s %d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
puts $summary [format "%-22s %.3f x %.3f um" core [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $summary [format "%-22s %.1f%%" utilization [expr {100 * ($logic_area + $macro_area) / $core_area}]]
close $summary
foreach corner $corners {
  foreach delay {max min} {
    set summary [open $reports/final_summary.txt a]
    puts $summary "$corner $delay"
    close $summary
    report_checks -path_delay $delay -corner $corner -format slack_only -digits 1 >> $reports/final_summary.txt
  }
}
