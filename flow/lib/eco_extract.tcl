set corners {SS}
source flow/lib/platform.tcl

# EXTRACTION OF THE ROUTED ECO
# As in the extract stage, in a session of its own that writes only the SPEF, since extraction rewrites the wires that it measures.
read_db $out/5_eco.odb
source flow/lib/names.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_eco.spef
