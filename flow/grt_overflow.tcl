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

# Detailed routing starts with at most a few gcells one track over, which it
# detours. Run signoff-11's full route after the repairs left three on Metal5
# in the store channel between strips 5 and 7, where the channel straps' via
# stacks take horizontal tracks. More than that stops the stage.
set ::brf_overflow_limit 10

proc brf_end_incremental { label report } {
  set overflow [brf_global_route -end_incremental -allow_congestion \
    -congestion_iterations 30 -verbose]
  puts "$label: overflow after the incremental route: $overflow"
  if { $overflow == 0 } {
    return
  }
  puts "$label: routing every net again"
  set overflow [brf_global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $report]
  puts "$label: overflow after the full route: $overflow"
  if { $overflow < 0 || $overflow > $::brf_overflow_limit } {
    error "$label: overflow $overflow after the full route (-1: none read),\
      over the limit of $::brf_overflow_limit"
  }
}
