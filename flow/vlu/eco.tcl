# ECO SETTINGS
# Read by the eco stage through the level's setup. Repairs on the routed database are off until the top's own route converges in a session.
set eco_repair off
