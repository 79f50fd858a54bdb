# LONG WIRES
# Repair on extracted wires times a changed net by the kit's wire estimate, which is far below what the router gave some long nets. On the top built from commit 6ad1649, net21107 ran 110 um from a BUFx3 to two AO222 inputs with 34.7 fF and 340 ps of slew at SS against the limit of 320; repair_design saw the miss and left the net as it was. A repeater halfway between the driver and its far loads halves the wire on each side.
# A net is taken when a load stands more than min_span um from its driver and a load's slew at the slow corner is within slew_share of the limit. Its repeater drives the loads that stand more than half the longest span away.
# The same repeater on the long enables of the result queue's row gates, tried on that top, made them slower: the BUFx4 took 66 ps into the gate's 17 fF, more than the wire and the gate's setup time gave back, and the worst enable read -30.6 ps at SS in the finish stage, with the flow's 20 ps gate margin (-26.9 ps in the eco stage before). Enables are therefore left to the timing repair.
proc far_loads {iterm_driver loads min_span} {
  lassign [$iterm_driver getAvgXY] found dx dy
  set spans {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend spans [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
  }
  set longest [tcl::mathfunc::max 0 {*}[lmap s $spans {lindex $s 3}]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$longest < $min_span * $dbu} {
    return {}
  }
  set far {}
  foreach s $spans {
    if {[lindex $s 3] > $longest / 2} {
      lappend far $s
    }
  }
  return $far
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc long_wire_repeaters {cell min_span slew_share} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [sta::max_slew_check_limit]
  if {!($limit > 0 && $limit < 1e6)} {
    utl::error FLW 104 "long wires: no usable slew limit ($limit)"
  }
  set plan [dict create]
  # Slew near the limit on a long net.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq {} || ![llength $loads]} continue
    set far [far_loads $driver $loads $min_span]
    if {![llength $far]} continue
    set worst 0
    foreach entry $far {
      set worst [expr {max($worst, [get_property [sta_pin [lindex $entry 0]] slew_max])}]
    }
    if {$worst > $slew_share * $limit} {
      dict set plan [$net getName] [list $driver $far $worst]
    }
  }
  set count 0
  dict for {name entry} $plan {
    lassign $entry driver far worst
    lassign [$driver getAvgXY] found dx dy
    set x 0.0
    set y 0.0
    foreach s $far {
      set x [expr {$x + [lindex $s 1]}]
      set y [expr {$y + [lindex $s 2]}]
    }
    set x [expr {($dx + $x / [llength $far]) / 2.0 / $dbu}]
    set y [expr {($dy + $y / [llength $far]) / 2.0 / $dbu}]
    set pins [lmap s $far {sta_pin [lindex $s 0]}]
    insert_buffer -load_pins $pins -buffer_cell $cell -location [list $x $y] -buffer_name eco_repeater
    utl::info FLW 103 "long wires: repeater at ([format %.1f $x], [format %.1f $y]) on $name for [llength $far] loads (slew [format %.1f $worst] ps)"
    incr count
  }
  return $count
}
