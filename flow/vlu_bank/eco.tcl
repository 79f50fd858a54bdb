# ECO SETTINGS
# Read by the eco stage through the level's setup. With repair margins of 25 ps and 30% at global route, the routed bank still missed setup by 1.6 ps on two scan-enable paths (24 ps lost on the enable's long nets after global route) and the slew limit on 7 pins at SS (worst 421 ps). The light repairs fix those on the extracted wires with few changed nets.
set eco_repair light
