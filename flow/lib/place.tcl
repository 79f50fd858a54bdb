set corners {SS}
source flow/lib/platform.tcl
source flow/lib/report.tcl

read_db $out/2_floorplan.odb
set_layer_parasitics
read_constraints flow/$level/func.sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# TIE CELLS
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# PORT BUFFERS
# A level may name a delay cell for its inputs, where the hold budget of its ports is shorter than a buffer's delay. The scan inputs are free here, since the command skips inputs under case analysis.
if {![info exists input_buffer]} {
  set input_buffer BUFx2_ASAP7_75t_L
}
repair_with_free_inputs {
  buffer_ports -inputs -buffer_cell $input_buffer
}
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_L

# GLOBAL PLACEMENT
# A level may ask for routability-driven placement, which spreads the cells of congested regions before routing.
if {[info exists place_routability] && $place_routability} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

# SPARE CELLS
# A level may name a script that adds spare cells for its ECOs. It runs once the logic has its place, so that the spares stand beside the logic they serve, and ahead of the scan stage, which puts the spare flops on the chains.
if {[info exists spare_cells]} {
  source $spare_cells
}
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# DETAILED PLACEMENT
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
report_stage place
write_db $out/3_place.odb

# CONGESTION ESTIMATE
file delete -force $out/reports/place_congestion.rpt
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -verbose -congestion_report_file $out/reports/place_congestion.rpt
