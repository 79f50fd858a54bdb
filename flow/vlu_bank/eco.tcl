# ECO SETTINGS
# Read by the eco stage through the level's setup. Repairs on the routed database are off, since the bank meets its limits without them (runs/bank_scan_enable_rc.rst). The light repairs route to zero markers since the route runs in a session of its own (runs/eco_route_converge.rst).
set eco_repair off
