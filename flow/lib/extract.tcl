set corners {SS}
source flow/lib/platform.tcl

# EXTRACTION
# Extraction rewrites the routed wires that it measures, so it runs in a session of its own that writes only the SPEF.
read_db $out/5_route.odb
source flow/lib/names.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.spef
