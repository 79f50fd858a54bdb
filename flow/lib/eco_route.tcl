# CLOCK SPACING RULE
# The clock tree's nets carry a non-default rule of double spacing, which the first route kept only away from their pins. Read back from the database, their wires are checked at that spacing up to the pins: the unchanged bank showed 74 such markers on M1 and M2, many at a clock cell's own 18 nm from a rail, and the router rips up the frozen tree to mend them. Every net that keeps its wires is therefore routed without its rule, which is put back afterwards. A net that is routed again keeps its rule.
proc route_changed_nets {} {
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  set failed [catch {detailed_route -output_drc $::out/reports/eco_drc.rpt -verbose 1} message]
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  if {$failed} {
    error $message
  }
}

# Nets in the markers of the last route, which still have wires.
proc marker_nets {} {
  set block [ord::get_db_block]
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
  return $nets
}

# A net named in DRT-1231 (a pin without an access point, also seen on nets that no change touched) loses its wires.
proc drop_unreachable_net {log_file} {
  set file [open $log_file]
  set log [read $file]
  close $file
  if {![regexp {.*\[ERROR DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log -> name terminal]} {
    return 0
  }
  set net [[[[ord::get_db_block] findInst $name] findITerm $terminal] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::warn FLW 75 "eco: route again without the wires of [$net getName], which reaches $name/$terminal"
  return 1
}

# ROUTE IN NEW SESSIONS
# The changed nets are routed in an OpenROAD session of its own, on the stage's database written without them, and that session writes the routed database. After a route that had stopped on DRT-1231, a second detailed_route in the same session did no work from its fourth pass on: the bank stayed at 130 markers for 60 passes of under a second each, where a new session on the same change reached none in six passes. Every attempt and every clean-up round therefore starts a new session. A route that still ends with markers is done again with every signal net in a marker without its wires, up to three times.
proc eco_route_apart {routed} {
  set database [file rootname $routed]_unrouted.odb
  if {[info exists ::env(STAGE)]} {
    set command [list env STAGE=eco_route ECO_ROUTE_DATABASE=$database ECO_ROUTED=$routed openroad -no_init -exit -threads $::env(THREADS) flow/lib/blocks.tcl]
  } else {
    set command [list env ECO_ROUTE_DATABASE=$database ECO_ROUTED=$routed openroad -no_init -exit -threads $::env(THREADS) flow/lib/eco_route.tcl]
  }
  set round 0
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    write_db $database
    set log $::out/logs/[file rootname [file tail $routed]]_route_$attempt.log
    utl::info FLW 85 "eco: route $attempt in a new session, log $log"
    if {[catch {exec {*}$command > $log 2>@1}]} {
      if {![drop_unreachable_net $log]} {
        utl::error FLW 86 "eco: the route stopped, see $log"
      }
      continue
    }
    set nets [marker_nets]
    if {$nets eq "" || [incr round] > 3} {
      file delete $database
      return
    }
    utl::info FLW 76 "eco: clean-up round $round routes [llength $nets] more nets again"
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::error FLW 87 "eco: no route after 8 attempts"
}

# ROUTE IN THIS SESSION
# For a script that goes on after the route in the same session. Its retry after DRT-1231 runs in that session too, and made no progress on the bank; eco_route_apart avoids that.
proc eco_route {log_file} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch route_changed_nets message]} {
      return
    }
    if {$attempt >= 5 || ![drop_unreachable_net $log_file]} {
      error $message
    }
  }
}

proc eco_clean {log_file} {
  for {set round 1} {$round <= 3} {incr round} {
    set nets [marker_nets]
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

# ROUTE SESSION
# The session that eco_route_apart starts.
if {[info exists ::env(ECO_ROUTE_DATABASE)]} {
  set corners {SS}
  source flow/lib/platform.tcl
  read_db $::env(ECO_ROUTE_DATABASE)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  route_changed_nets
  write_db $::env(ECO_ROUTED)
}
