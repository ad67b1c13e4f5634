set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set vt_tags {RVT R LVT L SLVT SL}
set corner_codes {slow SS typical TT fast FF}

proc vt_tag {vt} {
  return [dict get $::vt_tags $vt]
}

proc cell_lef {vt} {
  return $::lef_dir/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}

# Standard cell Liberty of one corner and Vt. Where the kit holds two releases of a group, the older one has the
# same arcs at every corner.
proc liberty_files {corner vt} {
  set code [dict get $::corner_codes $corner]
  set files {}
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend files [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]] 0]
  }
  return $files
}

# HARDENED PARTITIONS
# A level that holds partitions names them in ::partitions; each has an abstract and a timing view a corner in
# its own build folder.
proc partitions {} {
  return [expr {[info exists ::partitions] ? $::partitions : {}}]
}

# CUT SPACING
# The kit's design rule manual asks these spacings, in nm and in any direction, between cuts of V4 to V7 (rules
# V4.S.1-2-3 to V7.S.1-2-3). The kit's technology LEF gives V6 only 34 nm, the default of its spacing table, and
# the router placed V6 cuts 34 to 45 nm apart on the top. Any LEF spacing below the manual's is raised to it in
# the database, which every later stage inherits.
set manual_cut_spacing {V4 33 V5 33 V6 45 V7 45}

proc raise_cut_spacing {} {
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  dict for {name nm} $::manual_cut_spacing {
    set layer [$tech findLayer $name]
    set least [expr {round($nm * $dbu / 1000.0)}]
    set rules 0
    foreach rule [$layer getTechLayerCutSpacingTableDefRules] {
      if {![$rule isDefaultValid]} continue
      incr rules
      if {[$rule getDefault] < $least} {
        puts "cut spacing $name: spacing table default [$rule getDefault] raised to $least dbu"
        $rule setDefault $least
      }
    }
    foreach rule [$layer getV54SpacingRules] {
      incr rules
      if {[$rule getSpacing] < $least} {
        puts "cut spacing $name: spacing [$rule getSpacing] raised to $least dbu"
        $rule setSpacing $least
      }
    }
    if {!$rules} {
      error "cut spacing $name: the technology LEF has no spacing rule to raise"
    }
  }
}

# LIBRARIES
# The first Vt gives flops, tie cells and clock buffers; the others are there for timing repair.
proc read_platform {vts macros} {
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  raise_cut_spacing
  foreach vt $vts {
    read_lef [cell_lef $vt]
  }
  foreach macro $macros {
    read_lef $::lef_dir/$macro.lef
  }
  foreach partition [partitions] {
    read_lef build/$partition/views/$partition.lef
  }
}

# A macro has only its typical view, so each corner reads that one.
proc read_corners {corners vts macros} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vts {
      foreach file [liberty_files $corner $vt] {
        read_liberty -corner $corner $file
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $::lib_dir/$macro.lib
    }
    foreach partition [partitions] {
      read_liberty -corner $corner build/$partition/views/${partition}_$corner.lib
    }
  }
}

# PARASITIC ESTIMATES
# The kit's clock estimate (51 ohm/um) is far above M5, where the tree is routed.
proc set_flow_rc {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and the kit bars its weakest drives for routability.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
}

# SUPPLIES
# Cells added after the floorplan (scan flops, buffers) join the supplies only through these rules.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
