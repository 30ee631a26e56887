source $::env(FLOW_DIR)/backend.tcl

# ROUTED PARASITICS FOR THE SLEW ROUND
# In a session that saves nothing, because the extraction rewrites the
# routed wires without the router's patches and keeps its segments in the
# database.
read_db $build/eco_slew/released.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_parasitic_estimates
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_slew/$top.spef
read_spef -corner ss $build/eco_slew/$top.spef
read_spef -corner ff $build/eco_slew/$top.spef
report_corners eco_slew
