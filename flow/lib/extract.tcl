set corners {SS}
source flow/lib/platform.tcl

# EXTRACTION
# Extraction rewrites the routed wires that it measures, so it runs in a session of its own that writes only the SPEF. EXTRACT names the database, 5_route by default; a round on a routed ECO names its own.
set extract_name [expr {[info exists ::env(EXTRACT)] ? $::env(EXTRACT) : "5_route"}]
read_db $out/$extract_name.odb
source flow/lib/names.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$extract_name.spef
