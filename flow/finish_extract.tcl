source $::env(FLOW_DIR)/backend.tcl

# ROUTED PARASITICS FOR THE THRESHOLD VOLTAGE SWAPS
# Extraction rewrites every routed wire without the router's patches, so it
# runs in a session of its own that saves nothing, as for the ECO.
load_stage markers
file mkdir $build/finish
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/finish/markers.spef
