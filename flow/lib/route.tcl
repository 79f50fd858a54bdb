set corners {SS FF}
source flow/lib/platform.tcl
source flow/lib/report.tcl

read_db $out/5_1_global_route.odb
set_layer_parasitics
set ::clock_tree_built 1
read_constraints flow/$level/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# DECAP AND FILL
# A level that names decap cells gets them before detailed routing, so that the router sees their M1 shapes. Fill cells close the gaps that no decap cell fits.
if {[info exists decap_cells]} {
  filler_placement [concat $decap_cells $fill_cells]
  global_connect
}

# DETAILED ROUTE
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1

# REPORTS
report_stage route
write_db $out/5_route.odb
