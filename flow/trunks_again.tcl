source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/trunk_windows.tcl

# TRUNKS WITH MARKERS, ROUTED AGAIN
# A trunk net with a marker against another net or the supply after the
# first route is routed again alone, with the other trunks held as special
# wiring. Only its own pin windows are open on M2 to M5, and they are cut
# against each other only, so the window of a pin that sits beside pins of
# other trunk nets keeps its full 0.5 um. Route-9's trunk route left two
# nets with shorts to the M2 pins of scan flops beside their buffers'
# inputs, and the route stage then routed them with the signal nets, one
# with a jog below M6 outside pin access.
read_db $build/trunks/held.odb
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M6-M7

set again {}
foreach net [trunk_nets] {
  if {![$net isSpecial]} {
    lappend again $net
  }
}
puts "trunks: [llength $again] trunk nets routed again [lmap net $again {$net getName}]"

if {[llength $again] == 0} {
  file copy -force $reports/trunk_first_drc.rpt $reports/trunk_drc.rpt
} else {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact $again $net] < 0} {
      $net clearGuides
    }
  }
  foreach net $again {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # The first route's access points stay in the database, and the router
  # crashed while it wrote its own back over them. They are dropped, and the
  # router finds them again.
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }

  set blockages [concat [block_outside [pin_windows $again]] [block_stack_groups]]
  detailed_route -output_drc $reports/trunk_drc.rpt -droute_end_iter 7 -verbose 1
  puts "trunks: [router_markers $reports/trunk_drc.rpt] markers after routing them again"
  foreach obstruction $blockages {
    odb::dbObstruction_destroy $obstruction
  }
}
write_db $build/trunks/routed.odb
