yosys -import

set level $::env(LEVEL)
set build_dir build/$level
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $build_dir

# LIBERTY
# Synthesis maps to RVT at the slow corner; placement may trade cells to LVT and SLVT.
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]

# Macros and kit cells that the RTL instantiates stay black boxes.
foreach lib [concat $cell_libs [glob $lib_dir/fakeram7_64x256.lib]] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# RTL
set slang_args [list --top $level --ignore-assertions]
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $level

# GENERIC
synth -top $level -flatten -noabc
opt_clean -purge

# Flops take the names of the register bits that they hold, which keeps equivalence points readable.
splitnets
yosys rename -wire t:*DFF*

# FLOPS
# No ASAP7 scan flop has a set or reset, so flops map to DFFHQN, whose scan twin is SDFH.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DLATCH_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_R -dont_use DFFLQ* -dont_use SDF* -dont_use ICG*
opt -undriven -purge

# LOGIC
set abc_args [list -D 1111]
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL* ASYNC*} {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args

# CLEANUP
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert

# RESULTS
tee -q -o $build_dir/synth_stat.txt stat {*}[concat {*}[lmap lib $cell_libs {list -liberty $lib}]]
set counts [open $build_dir/synth_cells.txt w]
foreach {label selection} {cells t:* flops t:DFF* buffers t:BUF* macros t:fakeram*} {
  regexp {(\d+) objects} [tee -q -s result.string select -count $selection] -> count
  puts $counts "$label $count"
}
close $counts
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# A black box's local parameters come out as parameter overrides on its instances, which OpenROAD's reader
# rejects. Partitions take no override, so they are dropped.
if {[info exists ::env(BLACKBOXES)]} {
  set netlist [open $build_dir/1_synth.v]
  set text [read $netlist]
  close $netlist
  foreach module $::env(BLACKBOXES) {
    regsub -all "\n  $module #\\(.*?\n  \\) " $text "\n  $module " text
  }
  set netlist [open $build_dir/1_synth.v w]
  puts -nonewline $netlist $text
  close $netlist
}
