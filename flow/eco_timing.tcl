source $::env(FLOW_DIR)/backend.tcl

# The block with its trunk wires back, saved as the stage once timed.
read_db $build/eco/released.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_parasitic_estimates

# ROUTED TIMING
# The extractor does not annotate the timer in this build, so its SPEF is
# read back for each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/$top.spef
read_spef -corner ss $build/eco/$top.spef
read_spef -corner ff $build/eco/$top.spef
report_corners eco
