# ECO SETTINGS
# Read by the eco stage through the level's setup. Repairs on the routed database are off until the eco stage has shown a run that keeps the scan-enable trunk's timing.
set eco_repair 0
