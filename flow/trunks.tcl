source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/trunk_windows.tcl

load_stage repair
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M6-M7

# TRUNK NETS ALONE
# The detailed router routes only nets with guides, so every other net
# loses its guides in this session. The route stage takes them from the
# repaired database.
set trunks [trunk_nets]
set trunk_names [dict create]
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $trunk_names [$net getName]]} {
    $net clearGuides
    incr cleared
  }
}
puts "trunks: [llength $trunks] trunk nets, guides of $cleared other nets cleared"

# BLOCKAGES
set blockages [concat [block_outside [pin_windows $trunks]] [block_stack_groups]]

# TRUNK ROUTE
# Seven iterations. In the trial on route-5's placement the three after
# them left the seventh's 82 markers as they were.
detailed_route -output_drc $reports/trunk_first_drc.rpt -droute_end_iter 7 -verbose 1
puts "trunks: [router_markers $reports/trunk_first_drc.rpt] markers after the trunk route"

foreach obstruction $blockages {
  odb::dbObstruction_destroy $obstruction
}
write_db $build/trunks/first.odb
