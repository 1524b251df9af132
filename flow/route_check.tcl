# Router markers and antenna violations on the finished wiring, fill
# included: {markers antennas}.
proc route_violations {report_prefix} {
  drt::check_drc -output_file $report_prefix.drc.rpt
  set markers 0
  set report [open $report_prefix.drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match -nocase "violation type*" $line]} {
      incr markers
    }
  }
  close $report
  return [list $markers [check_antennas -report_file $report_prefix.antenna.rpt]]
}
