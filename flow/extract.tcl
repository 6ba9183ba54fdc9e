# ============================================================================
# extract.tcl  Parasitics of a routed stage in a session of its own
# ============================================================================

# Extraction rewrites the wires of the database that it reads, so a stage
# that routes afterwards gets its parasitics from this separate session.
source flow/setup.tcl
open_stage $::env(EXTRACT_STAGE)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
