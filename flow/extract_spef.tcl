# Extraction of a routed database in a session of its own
#
# Run by flow/hold_eco.tcl before its edits: EXTRACT_ODB and EXTRACT_SDC name files in RESULTS_DIR, and
# EXTRACT_SPEF the parasitics written. Extraction rewrites the database's wires in memory, and the router
# then read the routed layout with 802,702 markers at 30% of its first iteration (full pass 7,
# runs/restitch_signoff.rst), so the session that routes never extracts before it has routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) $::env(EXTRACT_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
