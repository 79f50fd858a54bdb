set corners {SS}
source flow/lib/platform.tcl
source flow/lib/report.tcl

# NETLIST
read_verilog $out/1_synth.v
link_design $design
set_layer_parasitics
read_constraints flow/$level/func.sdc

# SYNTHESIS BUFFERS
# They are taken out, so that repair buffers from placed wires instead.
remove_buffers

# FLOORPLAN
source flow/$level/floorplan.tcl

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

report_stage floorplan

write_db $out/2_floorplan.odb
