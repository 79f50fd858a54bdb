set corners {SS TT FF}
source flow/lib/platform.tcl
source flow/lib/report.tcl

read_db $out/5_route.odb
source flow/lib/names.tcl
source flow/lib/clock_slew.tcl
source $platform/setRC.tcl
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# EXTRACTED WIRES
# The SDC follows the parasitics, so that the port budgets' reference register is chosen on the extracted wires.
foreach corner $corners {
  read_spef -corner $corner $out/5_route.spef
}
read_constraints flow/$level/func.sdc
report_stage route_extracted

# STATE BEFORE REPAIR
source flow/lib/eco_state.tcl
set block [ord::get_db_block]
eco_snapshot

remove_fillers
global_route -start_incremental

# REPAIRS
# A level chooses its repairs with eco_repair. off repairs nothing. light repairs slew and capacitance and upsizes cells on failing setup paths, with no clone, no pin swap and no buffer removal, so that only a few nets lose their wires. full adds clock-slew upsizing, buffering for setup and hold repair. The first full run on the bank made its scan-enable trunk 156 ps slower (the trunk lost its wires to a clone and the incremental global route ran it on the lower layers); with the resistance-aware incremental route a full run changed 49 nets and its route stalled at 783 markers.
if {![info exists eco_repair]} {
  set eco_repair off
}
# A trial on a scratch copy may choose the repairs from the environment, which leaves the level's setting as it is.
if {[info exists ::env(ECO_REPAIR)]} {
  set eco_repair $::env(ECO_REPAIR)
}
switch $eco_repair {
  off {}
  light {
    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  }
  full {
    repair_clock_slew TT 56.0
    repair_design -slew_margin 10 -cap_margin 10
    # A level may bring its own setup and hold repair in eco_timing_script.
    if {[info exists eco_timing_script]} {
      source $eco_timing_script
    } else {
      repair_timing -setup -setup_margin 5 -skip_last_gasp
      unset_dont_use $hold_cells
      repair_timing -hold -hold_margin $hold_margin
      set_dont_use $hold_cells
    }
  }
  default {
    utl::error FLW 77 "eco_repair is $eco_repair, not off, light or full"
  }
}

# LEGALIZATION OF NEW AND RESIZED CELLS
# Cells that repair left alone are locked, so that only new and resized cells move and the routed wires of the rest stay valid.
set locked [eco_lock_unchanged]
detailed_placement
eco_unlock $locked
check_placement -verbose

# WIRES TO REDO
# The incremental global route takes the wires off every net that repair or legalization touched, and frees their tracks in its own usage only for the wires that it destroys itself. It therefore ends before any wire is destroyed here. Nets whose pins changed or moved but which still have wires lose them afterwards, and keep their old guides.
global_route -end_incremental -resistance_aware
set touched [eco_unroute_changed]
utl::info FLW 70 "eco: $touched nets to route again"

# DECAP AND FILL
if {[info exists decap_cells]} {
  filler_placement [concat $decap_cells $fill_cells]
  global_connect
}

# REPORTS
# The report comes before the route, which does not change it: timing rests on the extracted wires, and the changed nets have none until the next extraction.
report_stage eco

# ROUTE
# Without a changed net the routed wires stand as they are.
if {$touched > 0} {
  source flow/lib/eco_route.tcl
  eco_route_apart $out/5_2_eco.odb
} else {
  write_db $out/5_2_eco.odb
}
