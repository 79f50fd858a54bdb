# ECO SETTINGS
# Read by the eco stage through the level's setup. Repairs on the routed database are off. The light repairs (2 buffers and 75 upsized cells, 126 nets routed again) reached zero markers in four passes and 57 minutes at 4 threads, but their timing on extracted wires has not been judged.
set eco_repair off
