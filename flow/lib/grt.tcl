set corners {SS FF}
source flow/lib/platform.tcl
source flow/lib/report.tcl

read_db $out/4_cts.odb
set_layer_parasitics
set ::clock_tree_built 1
read_constraints flow/$level/func.sdc
set_dont_use $dont_use

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
# Resistance-aware routing puts long nets on the upper layers. Without it the scan enable's top nets ran 150 um on M2 and M3 and missed their budget by 50 ps after the router's detours.
pin_access
global_route -verbose -resistance_aware -congestion_report_file $out/reports/route_congestion.rpt
estimate_parasitics -global_routing
# The port budgets' reference register is chosen again on the routed wires, so that it sits near the mean arrival under the same parasitics that repair times.
read_constraints flow/$level/func.sdc
report_stage global_route_before_repair

# REPAIR ON ROUTED WIRES
# Routed wires are longer than placed estimates. Cells that repair adds or resizes are legalized and the whole design is routed again: an incremental route after the hold repair spent over ten minutes dropping the clock's spacing rule net by net.
# Repair keeps the level's margins (route_margins in its setup) against the detours of detailed routing. The scan inputs are free for the electrical repair, so that the enable's nets are sized. Hold repair here keeps the functional constraints: with the enable free it found 268 endpoints on the top and put a 143 ps delay cell on a request input that setup repair had just brought to -12.8 ps (-147.1 ps after it). The clock tree stage has already repaired the shift paths.
repair_with_free_inputs {
  repair_design -slew_margin [dict get $route_margins slew] -cap_margin 10
}
repair_timing -setup -setup_margin [dict get $route_margins setup] -skip_last_gasp
unset_dont_use $hold_cells
# A level may leave functional hold to the clock stage and the eco stage, where the global-route estimate of its clock wires is too far from the routed tree to repair against.
if {![info exists route_hold_repair] || $route_hold_repair} {
  repair_timing -hold -hold_margin [dict get $route_margins hold]
}
repair_scan_hold [dict get $route_margins scan_hold]
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -verbose -resistance_aware -congestion_report_file $out/reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
read_constraints flow/$level/func.sdc

# Limits on the final route, for the record. A second repair here re-routed each change incrementally and ran for over 20 minutes on the bank without finishing, so the repair above relies on the fitted layer figures instead.
report_check_types -max_slew -max_capacitance -violators
global_connect
report_stage global_route
write_db $out/5_1_global_route.odb
