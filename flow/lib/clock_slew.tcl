# Sign-off limits the slew at register clock pins to 60 ps at the typical corner, which the tree builder does not see. A leaf driver over the limit moves up one buffer size a round, until no pin is over the limit or each driver still over it is the largest buffer. The repair stopped after three rounds before: on the f3d8e98 top it took the store-bus leaf clknet_leaf_0_u_write_in.store_bus_clk from BUFx8 to BUFx12f, and sign-off read 61.9 ps at TT under it, with BUFx16f and BUFx24 unused.
proc clock_slew_drivers {scene limit} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    utl::redirectStringBegin
    report_slews -scenes $scene -digits 2 $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      utl::error FLW 72 "no slew at [get_full_name $pin]: $text"
    }
    if {max($rise, $fall) > $limit} {
      set driver [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
      if {[lsearch -exact $drivers $driver] < 0} {
        lappend drivers $driver
      }
    }
  }
  return $drivers
}

proc repair_clock_slew {scene limit} {
  set clock_buffers {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  for {set round 1} {1} {incr round} {
    set drivers [clock_slew_drivers $scene $limit]
    set grown 0
    foreach driver $drivers {
      if {![regexp {^(BUFx[0-9]+f?)_(.*)$} [get_property [get_cells $driver] ref_name] -> size suffix]} {
        utl::warn FLW 74 "clock slew: $driver is no buffer"
        continue
      }
      set next [lindex $clock_buffers [expr {[lsearch -exact $clock_buffers $size] + 1}]]
      if {$next eq ""} {
        utl::warn FLW 73 "clock slew: $driver is already the largest buffer"
        continue
      }
      utl::info FLW 71 "clock slew: round $round, $driver from $size to $next"
      replace_cell [get_cells $driver] ${next}_$suffix
      incr grown
    }
    if {!$grown} {
      utl::info FLW 98 "clock slew: [llength $drivers] leaf drivers over $limit ps at $scene after [expr {$round - 1}] rounds"
      return
    }
  }
}
