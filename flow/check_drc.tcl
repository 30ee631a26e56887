source $::env(FLOW_DIR)/backend.tcl

# The router's checker on every shape of a routed block.
read_db $::env(CHECK_DRC_DB)
drt::check_drc -output_file $::env(CHECK_DRC_REPORT)
puts "check drc: [router_markers $::env(CHECK_DRC_REPORT)] markers on $::env(CHECK_DRC_DB)"
