# ECO HOLD ROUND
# The patch is sized on placement estimates, whose clock latencies are far from the routed tree's (1,064 against 719 ps at the registers on the ea35145 top), so hold cannot be judged before the route. On the ea35145 top ECO A's route missed hold by 15.4 ps, on input paths made shorter by the patch into arbiter registers. This round judges hold on the routed ECO's extracted wires and puts a delay cell at each failing endpoint's own pin where that pin's setup slack takes it, as the top's eco stage does. Only new cells are placed; every other cell stays locked, and only the nets in front of the new cells are routed again.
set corners {SS TT FF}
source flow/lib/platform.tcl
source flow/lib/report.tcl

read_db $out/5_eco.odb
source flow/lib/names.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
  read_spef -corner $corner $out/5_eco.spef
}
read_constraints flow/$level/func.sdc
source flow/vlu/delay_cells.tcl

# START STATE
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
report_worst_slack -min -digits 1
global_route -start_incremental

# HOLD AT ENDPOINT PINS
unset_dont_use $hold_cells
set cells 0
set no_room 0
for {set pass 0} {$pass < 3} {incr pass} {
  # Path ends go stale once the timer updates, so the misses are read out first.
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend misses [get_full_name [$path_end pin]] [expr {$hold_margin - [$path_end slack] * 1e12}]
  }
  set plan {}
  set no_room 0
  foreach {name need} $misses {
    set choice [delay_cell_for $need [get_property [get_pins $name] slack_max]]
    if {$choice ne {}} {
      lappend plan $name $choice
    } else {
      incr no_room
    }
  }
  if {![llength $plan]} break
  insert_delay_cells $plan eco_round_hold
  incr cells [expr {[llength $plan] / 2}]
}
set_dont_use $hold_cells
set left [llength [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]]
utl::info FLW 94 "eco hold: $cells delay cells at endpoint pins; $left hold endpoints under the margin, $no_room of them without setup room in the last pass"

# LEGALIZATION
# Only the new delay cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$cells > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REDO
# As in the eco stage, the incremental global route ends before any wire is destroyed here.
global_route -end_incremental
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::info FLW 95 "eco hold: $touched nets to route"

# ROUTE
if {$touched > 0} {
  source flow/lib/eco_route.tcl
  eco_route_apart $out/5_eco_hold.odb
  set file [open $out/reports/eco_drc.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  utl::info FLW 96 "eco hold: $markers detailed-route markers after the last route"
  if {$markers > 0} {
    utl::error FLW 97 "eco hold: the route ends with $markers markers, see $out/reports/eco_drc.rpt"
  }
} else {
  write_db $out/5_eco_hold.odb
}
