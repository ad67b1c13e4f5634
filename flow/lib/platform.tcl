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
# V4.S.1-2-3 to V7.S.1-2-3). The kit's technology LEF gives V6 only 34 nm, the default of its spacing table,
# and the LEF reader copies that default into every cut class pair of the table as it reads it, so a later
# change of the default alone leaves each pair at 34 nm. The flow therefore reads a copy of the technology LEF,
# written at run time to build/platform, in which each listed layer's spacing table default is raised to the
# manual's before it is read, and then refuses any cut spacing of those layers that is still below the manual's.
set manual_cut_spacing {V4 33 V5 33 V6 45 V7 45}
set kit_tech_lef $lef_dir/asap7_tech_1x_201209.lef

# Writes the copy of the technology LEF with the raised spacing table defaults, and returns its path.
proc cut_spacing_lef {} {
  set in [open $::kit_tech_lef]
  set text [read $in]
  close $in
  set out_text {}
  set layer {}
  foreach line [split $text \n] {
    if {[regexp {^LAYER (\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END (\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer {}
    } elseif {[dict exists $::manual_cut_spacing $layer]
              && [regexp {^(\s*DEFAULT\s+)([0-9.]+)(.*)$} $line -> head um tail]} {
      set least [expr {[dict get $::manual_cut_spacing $layer] / 1000.0}]
      if {$um < $least} {
        puts "cut spacing $layer: spacing table default $um raised to $least um"
        set line "$head[format %.3f $least]$tail"
      }
    }
    lappend out_text $line
  }
  file mkdir build/platform
  set path build/platform/[file tail $::kit_tech_lef]
  set out [open $path.new w]
  puts -nonewline $out [join $out_text \n]
  close $out
  file rename -force $path.new $path
  return $path
}

# Fails unless every cut spacing rule of the listed layers, each cell of a spacing table included, is at least
# the manual's.
proc check_cut_spacing {} {
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set low {}
  dict for {name nm} $::manual_cut_spacing {
    set layer [$tech findLayer $name]
    set least [expr {round($nm * $dbu / 1000.0)}]
    set classes {}
    foreach class [$layer getTechLayerCutClassRules] {
      lappend classes [$class getName]
    }
    set rules 0
    foreach rule [$layer getTechLayerCutSpacingTableDefRules] {
      incr rules
      if {[$rule isDefaultValid] && [$rule getDefault] < $least} {
        lappend low "$name default [$rule getDefault]"
      }
      foreach c1 $classes {
        foreach c2 $classes {
          foreach s1 {0 1} {
            foreach s2 {0 1} {
              set spacing [$rule getSpacing $c1 $s1 $c2 $s2 MIN]
              if {$spacing < $least} {
                lappend low "$name $c1/$s1 $c2/$s2 $spacing"
              }
            }
          }
        }
      }
    }
    foreach rule [$layer getV54SpacingRules] {
      incr rules
      if {[$rule getSpacing] < $least} {
        lappend low "$name spacing [$rule getSpacing]"
      }
    }
    if {!$rules} {
      error "cut spacing $name: the technology LEF has no spacing rule"
    }
  }
  if {[llength $low]} {
    error "cut spacing below the manual's (dbu): [lrange $low 0 9] ([llength $low] in all)"
  }
  puts "cut spacing: every rule of [dict keys $::manual_cut_spacing] at least the manual's"
}

# LIBRARIES
# The first Vt gives flops, tie cells and clock buffers; the others are there for timing repair.
proc read_platform {vts macros} {
  read_lef [cut_spacing_lef]
  check_cut_spacing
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
