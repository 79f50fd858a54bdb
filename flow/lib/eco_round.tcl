# ROUND ON THE ROUTED WIRES
# A stage that changes a routed database times its changes on the wires that it read, and the nets that it changes have no wires until they are routed again. This round reads the routed result with its own extraction, repairs what that shows, and routes again only the nets of the cells that it adds or resizes; every other cell stays locked. ROUND_FROM names the routed database (its SPEF has the same name) and ROUND_TO the database written.
#
# Hold, in every use. The patch of a functional ECO is sized on placement estimates, whose clock latencies are far from the routed tree's (1,064 against 719 ps at the registers on the ea35145 top), so hold cannot be judged before the route. On the ea35145 top ECO A's route missed hold by 15.4 ps, on input paths made shorter by the patch into arbiter registers. Each endpoint under the hold margin gets a delay cell at its own pin where that pin's setup slack takes it, as the top's eco stage does.
#
# Setup and clock slew, where ROUND_SIZING is 1 (the top's eco stage; a functional ECO keeps its clock tree and counts every resized cell). On the f3d8e98 top the eco stage read +1.8 ps of setup at u_arbiter.issue0_after_store[0] before its route of 1,248 nets, and the finish stage -13.2 ps after it on the same extraction rules (sign-off: -14.9 ps on 8 endpoints). Cells on failing setup paths are upsized only, with no buffer, clone, pin swap or removal, so that no net is added and only the resized cells' own nets are routed again. Leaf drivers still over the clock slew limit on the routed wires move up as in the eco stage.
set corners {SS TT FF}
source flow/lib/platform.tcl
source flow/lib/report.tcl

set from $::env(ROUND_FROM)
set to $::env(ROUND_TO)
set sizing [expr {[info exists ::env(ROUND_SIZING)] && $::env(ROUND_SIZING)}]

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
eco_snapshot
remove_fillers
global_route -start_incremental

# CLOCK SLEW AND SETUP
if {$sizing} {
  source flow/lib/clock_slew.tcl
  repair_clock_slew TT 56.0
  set masters [eco_masters]
  repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  # As in the eco stage, a cell upsized for setup keeps its old master where one of its nets spans more than 100 um, since that net would lose the route that the repair timed.
  set restored [eco_restore_long_nets 100 $masters]
  utl::info FLW 106 "eco round: [llength $restored] cells resized on nets over 100 um take their old masters back: $restored"
}
set resized 0
foreach inst [$block getInsts] {
  if {[dict exists $::eco_places [$inst getName]] && ![eco_same_master $inst]} {
    incr resized
  }
}
utl::info FLW 99 "eco round: $resized cells resized"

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
utl::info FLW 94 "eco round: $cells delay cells at endpoint pins; $left hold endpoints under the margin, $no_room of them without setup room in the last pass"

# LEGALIZATION
# Only new and resized cells move.
set locked [eco_lock_unchanged]
if {$cells + $resized > 0} {
  detailed_placement
}
eco_unlock $locked
check_placement -verbose

# WIRES TO REDO
# As in the eco stage, the incremental global route ends before any wire is destroyed here.
global_route -end_incremental
set touched [eco_unroute_changed]
utl::info FLW 95 "eco round: $touched nets to route"

# REPORTS
# As in the eco stage, before the route: the nets routed again have no wires until the next extraction.
report_stage $to

# ROUTE
if {$touched > 0} {
  source flow/lib/eco_route.tcl
  eco_route_apart $out/$to.odb
  set file [open $out/reports/eco_drc.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  utl::info FLW 96 "eco round: $markers detailed-route markers after the last route"
  if {$markers > 0} {
    utl::error FLW 97 "eco round: the route ends with $markers markers, see $out/reports/eco_drc.rpt"
  }
} else {
  write_db $out/$to.odb
}
