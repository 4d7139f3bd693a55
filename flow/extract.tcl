source flow/back_end.tcl
load_corners $::env(EXTRACT_DATABASE)

# Extraction drops the router's patches from the session, so it runs in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
