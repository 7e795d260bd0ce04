source flow/platform.tcl

# PARASITIC EXTRACTION
# In a session of its own, because extraction drops the router's patches
# from the database, which is therefore never written here.
read_db $::env(DNR_EXTRACT_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(DNR_EXTRACT_SPEF)
