# ======================================================================
# route_spef.tcl
# Parasitics of the routed database for the ECO round
# ======================================================================
# Sourced by route.tcl and route_mend.tcl once 8_route.odb is written.
# Extraction drops the router's patches, so it runs once the database is
# written. ASAP7 has one set of rules, so one SPEF serves both corners.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/8_route.spef
