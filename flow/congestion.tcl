# Global route with its overflow in tracks
# The router keeps its congestion markers in the database and writes the
# report only when a route leaves overflow. A route without overflow leaves
# the markers and report of the route before it in place (GRT-1279), and the
# route stage read those as its own (trials 22E and 22F). So each route
# starts with no markers and no report, and its count must agree with the
# router's summary (GRT-9010).
proc routed_overflow {report args} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
  file delete $report
  with_output_to_variable messages { global_route {*}$args -congestion_report_file $report }
  puts -nonewline $messages
  set summary 0
  regexp {GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks} $messages -> summary
  set tracks 0
  if {[file exists $report]} {
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[regexp {capacity:\d+ usage:\d+ congestion:(\d+)} $line -> congestion]} { incr tracks $congestion }
    }
    close $file
  } elseif {[$block findMarkerCategory "Global route"] ne "NULL"} {
    error "global route left congestion markers but no report $report"
  }
  # Where some edge has no free track left, the router gives no count
  # (GRT-9012, GRT-0115), and the report must then show overflow.
  set congested [regexp {GRT-0115\]} $messages]
  if {($summary > 0 || !$congested) && $tracks != $summary} {
    error "global route: $tracks tracks of overflow in $report, $summary in the router's summary"
  }
  if {$congested && $tracks == 0} {
    error "global route: the router ended with congestion, and $report shows none"
  }
  set ::route_messages $messages
  return $tracks
}
