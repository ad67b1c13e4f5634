source flow/lib/stage.tcl
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [stage_file 3_place.odb]}]

# Taps and fill are left out: the limit is on logic cells.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {double($slvt) / $cells}]
puts [format "SLVT share %.1f%% (%d of %d cells), limit %.0f%%" [expr {100 * $share}] $slvt $cells [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
  exit 1
}
