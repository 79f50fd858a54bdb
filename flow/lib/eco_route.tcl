# ECO ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net that repair left alone. That net loses its wires as well and the route starts again.
proc eco_route {log_file} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::out/reports/eco_drc.rpt -verbose 1} message]} {
      return
    }
    set file [open $log_file]
    set log [read $file]
    close $file
    if {$attempt >= 5 || ![regexp {.*\[ERROR DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log -> name terminal]} {
      error $message
    }
    set net [[[$block findInst $name] findITerm $terminal] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 75 "eco: route again without the wires of [$net getName], which reaches $name/$terminal"
  }
}

# CLEAN-UP ROUNDS
# The router keeps the wires of the nets that it was not given, so a new net without a free track ends in shorts and spacing markers that no pass removes. Every signal net in a marker then loses its wires and is routed again.
proc eco_clean {log_file} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set file [open $::out/reports/eco_drc.rpt]
    set report [read $file]
    close $file
    set nets {}
    foreach source [lsort -unique [regexp -all -inline {net:\S+} $report]] {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
    if {$nets eq ""} {
      return
    }
    utl::info FLW 76 "eco: clean-up round $round routes [llength $nets] nets again"
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    eco_route $log_file
  }
}
