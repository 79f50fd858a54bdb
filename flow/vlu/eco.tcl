# ECO SETTINGS
# Read by the eco stage through the level's setup. Functional hold is not repaired at global route (see ROUTING in the setup), so the routed top is repaired in full on its extracted wires, with its own setup and hold repair.
set eco_repair full
set eco_timing_script flow/vlu/eco_timing.tcl
