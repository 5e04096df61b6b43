# ============================================================================
# extract.tcl  Parasitics of a routed database, in a session of its own
# ============================================================================

# Run by the flow's "run" target: EXTRACT_DB names the database without
# its suffix, EXTRACT_SPEF the SPEF to write. The extractor puts every
# net's wires in path order in the database, and in run fix-3, which saved
# the database after that, the reordered wires had lost the router's
# patches (25,350 enclosures of V1 by M2 broken at sign-off) and ten
# wires ended in a stub that the GDS drew 6 nm short. The database is
# therefore read here and never written.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(EXTRACT_DB).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
file delete $::env(DESIGN_NAME).totCap
puts "extract: $::env(EXTRACT_SPEF) written from $::env(EXTRACT_DB).odb"
