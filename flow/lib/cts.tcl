set corners {SS FF}
source flow/lib/platform.tcl
source flow/lib/report.tcl

# The bank hands over the database of its scan stage. A level without one starts from its placement.
if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
} else {
  read_db $out/3_place.odb
}
set_layer_parasitics
read_constraints flow/$level/func.sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
source flow/$level/clock.tcl

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the register whose clock arrives nearest the mean when the SDC is read. The SDC is therefore read again once the tree and its wires exist.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints flow/$level/func.sdc

# TIMING REPAIR
# A level may bring its own setup and hold repair in clock_timing_script.
if {[info exists clock_timing_script]} {
  source $clock_timing_script
} else {
  repair_timing -setup -skip_last_gasp
  unset_dont_use $hold_cells
  # Hold is repaired with the scan inputs free, so that the shift paths into the scan inputs get their buffers with the functional ones.
  repair_with_free_inputs {
    repair_timing -hold -hold_margin $hold_margin
  }
}

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
check_constraints
report_clock_skew
report_stage cts
write_db $out/4_cts.odb
