source flow/lib/stage.tcl
read_db [stage_file 3_place.odb]

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "[$inst getName] turned to R180"
    break
  }
}
write_db build/flow/${level}_rotated.odb
