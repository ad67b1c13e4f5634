# ROUTER MARKERS
# detailed_route ends after its last pass whatever it leaves, and says so only in its log and its report. This
# counts the markers in a report that detailed_route -output_drc wrote (empty when it left none). A missing
# report is an error, not a count of zero.
proc route_markers {report} {
  if {![file exists $report]} {
    error "no detailed route report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
