# Global routing with its overflow read back.
# brf_global_route runs global_route with the given arguments, keeps the
# router's own lines in the log, and returns the total overflow of the last
# congestion report that the router printed, or -1 when it printed none that
# could be read. The congestion report file cannot serve: an incremental route
# wrote under the name of the session's previous full route (run signoff-11).
proc brf_global_route { args } {
  tee -variable brf_route_log [list global_route {*}$args]
  set overflow -1
  foreach line [split $brf_route_log "\n"] {
    # Total  resource  demand  usage%  maxH / maxV / total overflow
    if { [regexp {^\s*Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total] } {
      set overflow $total
    }
  }
  return $overflow
}

proc brf_global_route_selftest { } {
  set lines "Total          3601990        662343           18.39%             0 /  0 /  0"
  set ok [regexp {^\s*Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $lines -> total]
  if { !$ok || $total != 0 } { error "grt overflow: self-test did not read a clean report" }
  set lines "Total          3601990        662343           18.39%             3 /  2 /  17"
  set ok [regexp {^\s*Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $lines -> total]
  if { !$ok || $total != 17 } { error "grt overflow: self-test did not read an overflow of 17" }
}
brf_global_route_selftest
