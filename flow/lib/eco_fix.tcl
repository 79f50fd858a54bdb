# LAST VIOLATIONS ON THE ROUTED WIRES
# The round leaves a few endpoints that sizing alone can't mend. This stage reads the round's routed result with its own extraction, moves far clock gate enable drivers to their gates, sizes cells on the remaining setup paths one at a time against the extracted wires, and puts hold delay cells further up a path where the endpoint pin has no setup room. Only the changed cells' nets are routed again.
set corners {SS TT FF}
source flow/lib/platform.tcl
source flow/lib/report.tcl

set from $::env(FIX_FROM)
set to $::env(FIX_TO)

read_db $out/$from.odb
source flow/lib/names.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $out/$from.spef
}
read_constraints flow/$level/func.sdc
source flow/vlu/delay_cells.tcl
report_stage ${to}_start

# START STATE
source flow/lib/eco_state.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_snapshot
remove_fillers
global_route -start_incremental

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}
}

# Cell pins of a path, as database terminals; a port reads as NULL.
proc path_pins {path_end} {
  lmap pin [[$path_end path] pins] {
    if {[catch {sta::sta_to_db_pin $pin} iterm]} {
      set iterm NULL
    }
    set iterm
  }
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  $net getFirstOutput
}

# Sizes of a cell's function that repair may use.
proc sizes_of {master} {
  if {![regexp {^(.+)x[0-9p]+f?(_ASAP7_75t_L)$} $master -> function suffix]} {
    return {}
  }
  set names {}
  foreach cell [get_lib_cells */${function}x*$suffix] {
    set name [get_name $cell]
    if {![regexp "^${function}x\[0-9p\]+f?$suffix\$" $name]} {
      continue
    }
    set usable 1
    foreach pattern $::dont_use {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      lappend names $name
    }
  }
  lsort -unique $names
}

# CLOCK GATE ENABLES
# The result queue's row gates sit by the registers that they clock, while placement puts each row's enable gate with that enable's other load, about 110 um away, although the signal that they gate comes from next to the row gates. On the 951171a top the enable of g_buffer[3] thus went out 81 um and back 110 um, and missed setup by 7.0 ps at SS. Where an enable's path detours by more than detour_limit um, its driver and the buffers that feed only the driver move next to the gate. The long wire then goes to the other loads, which have hundreds of ps to spare.
set detour_limit 100.0
set fix_setup_margin 5.0
set plan {}
foreach path_end [find_timing_paths -path_delay max -slack_max $fix_setup_margin -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [sta::sta_to_db_pin [$path_end pin]]
  if {[[$endpoint getMTerm] getName] ne "ENA"} {
    continue
  }
  set pins [path_pins $path_end]
  set gate [$endpoint getInst]
  set driver [[driver_of $endpoint] getInst]
  set chain [list $driver]
  set source $driver
  while {1} {
    set feed NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $pins $iterm] >= 0} {
        set feed [driver_of $iterm]
      }
    }
    if {$feed eq "NULL"} {
      break
    }
    set source [$feed getInst]
    set fanout [expr {[llength [[$feed getNet] getITerms]] - 1}]
    if {$fanout != 1 || ![string match BUF* [[$source getMaster] getName]]} {
      break
    }
    lappend chain $source
  }
  set detour [expr {[distance $source $driver] + [distance $driver $gate] - [distance $source $gate]}]
  if {$detour > $detour_limit} {
    lappend plan $gate $chain $source $detour
  }
}
set moved {}
foreach {gate chain source detour} $plan {
  lassign [$gate getLocation] x y
  foreach inst $chain {
    $inst setLocation $x $y
    lappend moved [$inst getName]
  }
  utl::info FLW 110 [format "eco fix: %s of %s moves to its gate, a detour of %.1f um from %s" [lmap inst $chain {$inst getName}] [$gate getName] $detour [$source getName]]
}

# The other inputs of a moved driver now come over the long wire. On the 951171a top their INVx1 drivers reached 400 ps of slew at SS there, so each such driver takes the smallest size of its function with at least three times its drive.
proc drive_of {master} {
  if {![regexp {x([0-9]+)f?_ASAP7_75t_L$} $master -> drive]} {
    return 0
  }
  return $drive
}
set strengthened {}
foreach name $moved {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set feed [driver_of $iterm]
    if {$feed eq "NULL"} {
      continue
    }
    set driver [$feed getInst]
    set master [[$driver getMaster] getName]
    if {[lsearch $moved [$driver getName]] >= 0 || [lsearch $strengthened [$driver getName]] >= 0 || [$driver isDoNotTouch]} {
      continue
    }
    set drive [drive_of $master]
    set choice {}
    foreach size [sizes_of $master] {
      if {[drive_of $size] >= 3 * $drive && ($choice eq {} || [drive_of $size] < [drive_of $choice])} {
        set choice $size
      }
    }
    if {$drive > 0 && $choice ne {}} {
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$choice] 0]
      lappend strengthened [$driver getName]
      utl::info FLW 119 "eco fix: [$driver getName] from $master to $choice, since it now drives the wire to the moved $name"
    }
  }
}

# SETUP BY SIZING
# Each cell on a remaining failing path tries the other sizes of its function, one cell at a time on the extracted wires, and keeps the size that gives its endpoint the most slack, as long as no other endpoint fails by more than before and hold gets no worse. Cells on nets over 100 um keep their size, as in the round, and so do the port buffers. The moved enable paths are left out, since their wires are gone.
proc others_negative {endpoint} {
  set slack [get_property $endpoint slack_max]
  expr {[sta::total_negative_slack -max] - min(0.0, $slack)}
}

set limit [expr {100 * $dbu}]
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -slack_max $fix_setup_margin -group_path_count 100000 -endpoint_path_count 1] {
  set on_moved 0
  foreach iterm [path_pins $path_end] {
    if {$iterm ne "NULL" && [lsearch $moved [[$iterm getInst] getName]] >= 0} {
      set on_moved 1
    }
  }
  if {!$on_moved} {
    lappend endpoints [get_full_name [$path_end pin]]
  }
}
foreach name $endpoints {
  set endpoint [get_pins $name]
  set before [get_property $endpoint slack_max]
  for {set pass 0} {$pass < 3 && [get_property $endpoint slack_max] < $fix_setup_margin} {incr pass} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] {
      foreach iterm [path_pins $path_end] {
        if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
          lappend cells [$iterm getInst]
        }
      }
    }
    foreach inst $cells {
      if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set long 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ([net_span $net] > $limit || [llength [$net getBTerms]] > 0)} {
          set long 1
        }
      }
      if {$long} {
        continue
      }
      set cell [get_cells [$inst getName]]
      set best [[$inst getMaster] getName]
      set best_slack [get_property $endpoint slack_max]
      set others [others_negative $endpoint]
      set hold [sta::worst_slack -min]
      foreach size [sizes_of $best] {
        if {$size eq [[$inst getMaster] getName]} {
          continue
        }
        replace_cell $cell [lindex [get_lib_cells */$size] 0]
        set slack [get_property $endpoint slack_max]
        if {$slack > $best_slack + 0.5 && [others_negative $endpoint] >= $others - 0.1 && [sta::worst_slack -min] >= min($hold, $hold_margin)} {
          set best $size
          set best_slack $slack
        }
      }
      replace_cell $cell [lindex [get_lib_cells */$best] 0]
    }
  }
  utl::info FLW 111 [format "eco fix: %s from %.1f to %.1f ps by sizing" $name $before [get_property $endpoint slack_max]]
}
set resized {}
foreach inst [$block getInsts] {
  if {[dict exists $::eco_places [$inst getName]] && ![eco_same_master $inst]} {
    lappend resized [$inst getName]
  }
}
utl::info FLW 112 "eco fix: [llength $resized] cells resized: $resized"

# HOLD ALONG THE PATH
# An endpoint under the hold margin whose own pin has no setup room for a delay cell takes it at the nearest input pin up its path that has, so that only that branch is slowed. The walk stops at a register, a block or a clock pin, and leaves the port buffers' inputs alone. A BUFx2 serves as the smallest delay, where the plain miss needs less than a delay cell gives.
set small_delay {BUFx2_ASAP7_75t_L 22.0}
proc hold_cell_for {need miss setup} {
  if {$setup eq "INF"} {
    set setup 1e9
  }
  set fitting {}
  foreach {cell delay} [concat $::small_delay $::delay_cell_table] {
    if {$delay + $::setup_guard > $setup} {
      break
    }
    set fitting $cell
    if {$delay / $::fast_ratio >= $need} {
      return [list $cell 1]
    }
  }
  if {$fitting ne {} && [dict get [concat $::small_delay $::delay_cell_table] $fitting] / $::fast_ratio >= $miss + 2.0} {
    return [list $fitting 0]
  }
  return {}
}

unset_dont_use $hold_cells
set misses {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
  set pins {}
  foreach iterm [path_pins $path_end] {
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[llength $pins] && ([$master isSequential] || [$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK")} {
      break
    }
    if {[llength [[$iterm getNet] getBTerms]] == 0} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set slack [expr {[$path_end slack] * 1e12}]
  lappend misses [get_full_name [$path_end pin]] [expr {$hold_margin - $slack}] [expr {-$slack}] $pins
}
set cells 0
set left 0
foreach {endpoint need miss pins} $misses {
  set choice {}
  set partial {}
  foreach name $pins {
    set found [hold_cell_for $need $miss [get_property [get_pins $name] slack_max]]
    if {$found eq {}} {
      continue
    }
    lassign $found cell covers
    if {$covers} {
      set choice [list $name $cell]
      break
    }
    if {$partial eq {}} {
      set partial [list $name $cell]
    }
  }
  if {$choice eq {}} {
    set choice $partial
  }
  if {$choice eq {}} {
    incr left
    continue
  }
  utl::info FLW 113 [format "eco fix: %s at %s for %.1f ps of hold at %s" [lindex $choice 1] [lindex $choice 0] $need $endpoint]
  insert_delay_cells $choice eco_fix_hold
  incr cells
}
set_dont_use $hold_cells
utl::info FLW 114 "eco fix: $cells delay cells; $left hold endpoints under the margin without room"

# LEGALIZATION
# Only new, resized and moved cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[eco_same_master $inst] && [$inst getPlacementStatus] eq "PLACED" && [lsearch $moved [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
eco_unlock $locked
check_placement -verbose
foreach name $moved {
  set inst [$block findInst $name]
  utl::info FLW 115 [format "eco fix: %s placed at %.1f %.1f" $name {*}[lmap c [$inst getLocation] {expr {$c / double($dbu)}}]]
}

# WIRES TO REDO
global_route -end_incremental
set touched [eco_unroute_changed]
utl::info FLW 116 "eco fix: $touched nets to route"
report_stage $to

# ROUTE
source flow/lib/eco_route.tcl
eco_route_apart $out/$to.odb
set file [open $out/reports/eco_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
utl::info FLW 117 "eco fix: $markers detailed-route markers after the last route"
if {$markers > 0} {
  utl::error FLW 118 "eco fix: the route ends with $markers markers, see $out/reports/eco_drc.rpt"
}
