source $::env(FLOW_DIR)/backend.tcl

# The trunk nets come in as special wiring, which the router keeps as it is.
read_db $build/route/held.odb
set reports $build/reports

# The guides are kept in the database with the global routes.
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $build/route/routed.odb
