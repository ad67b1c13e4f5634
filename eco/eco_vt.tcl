# VT STAGE ON THE ROUTED ECO DATABASE
# The level's ECO stage (flow/eco.tcl) swaps Vt on the paths that fail on the patch's extracted wires, then adds
# hold and slew buffers and routes every net again. The new route moves delays: ECO 2's close estimated -9.1 ps
# at SS after its swaps, and the routed top read -17.1 ps (r31). This stage reads the routed database on its own
# extracted wires and swaps cells on the paths that still fail to a faster Vt of the same footprint, so that no
# wire or pin moves and nothing is routed again. Each swap whose cell then carries a hold path within the level's
# hold margin is undone and the cell is left alone. It reads the close stage's database as 5_3_close.odb and
# writes 5_3_eco.odb, which the finish stage reads.
source flow/lib/stage.tcl
open_stage 5_3_close.odb
set block [ord::get_db_block]
set reports $build_dir/reports

# Extracted in a session of its own, as the ECO stage and sign-off extract.
set ::env(EXTRACT_STAGE) 5_3_close.odb
set ::env(EXTRACT_SPEF) $build_dir/vt.spef
exec openroad -no_init -exit -threads 4 flow/extract.tcl >@ stdout 2>@ stderr
read_spef $build_dir/vt.spef
read_constraints

set report [open $reports/vt_stage.txt w]
proc note {text} {
  puts $text
  puts $::report $text
}
proc worst {path_delay} {
  return [format %.1f [worst_slack -$path_delay]]
}
note "Vt stage on 5_3_close.odb: setup [worst max] ps, hold [worst min] ps before the swaps"

# The same rules as the ECO stage's swaps: one Vt step a round, clock drivers kept at their Vt, and the level's
# setup margins, eco_partition_setup_margin on paths into a partition.
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

set partition_inputs {}
if {[info exists eco_partition_setup_margin]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend partition_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}

proc path_cells {cells path_ends} {
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || ![$inst is_leaf]} continue
      dict set cells [get_full_name $inst] 1
    }
  }
  return $cells
}

proc setup_cells {} {
  set cells [path_cells {} [find_timing_paths -path_delay max -group_path_count $::eco_paths \
    -endpoint_path_count 1 -slack_max $::eco_setup_margin]]
  if {[llength $::partition_inputs]} {
    set cells [path_cells $cells [find_timing_paths -path_delay max -to $::partition_inputs \
      -group_path_count $::eco_paths -endpoint_path_count 1 -slack_max $::eco_partition_setup_margin]]
  }
  return $cells
}

# Swapped cells on hold paths within the level's hold margin. The finished ECO stage leaves no such path, so each
# one that shows here runs through a swap of this stage.
proc hold_cells {swapped} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count $::eco_paths -endpoint_path_count 1 \
    -slack_max $::eco_hold_margin] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || ![$inst is_leaf]} continue
      set name [get_full_name $inst]
      if {[dict exists $swapped $name]} {
        dict set cells $name 1
      }
    }
  }
  return [dict keys $cells]
}

set vt_rounds 8
# Each swapped cell's master before this stage, and the cells that went back for hold, which stay as they were
set swapped {}
set held {}
for {set round 0} {$round < $vt_rounds} {incr round} {
  set changed 0
  dict for {name _} [setup_cells] {
    if {[dict exists $clock_cells $name] || [dict exists $held $name]} continue
    set original [get_property [get_cells $name] ref_name]
    set master [faster_master $original]
    if {$master eq "" || [get_lib_cells -quiet */$master] eq ""} continue
    if {![dict exists $swapped $name]} {
      dict set swapped $name $original
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    incr changed
  }
  set back 0
  while {[llength [set cells [hold_cells $swapped]]]} {
    foreach name $cells {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
      dict unset swapped $name
      dict set held $name 1
      incr back
    }
  }
  note "Vt round $round: $changed cells moved one Vt faster, $back cells back to their Vt for hold;\
    setup [worst max] ps"
  if {$changed == 0 || $changed == $back} break
}
note "Vt stage: [dict size $swapped] cells on a faster Vt, [dict size $held] held at their own for hold"
note "Vt stage: setup [worst max] ps, hold [worst min] ps after the swaps"
report_tns -digits 1
close $report

save_stage 5_3_eco.odb
