# The number of violations that the router left, from its report; a missing report stops the stage.
# The report keeps at most 10,000 of a type, so a count over that is low, but zero is zero.
proc route_violations {report} {
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
