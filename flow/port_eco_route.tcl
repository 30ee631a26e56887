source $::env(FLOW_DIR)/backend.tcl

# NETS OF THE PIN BUFFERS
# The trunk wires come in as special wiring with their spacing blockages,
# and only the split port nets, without wires, are routed. The router's
# repair can still take up a signal net beside them.
read_db $build/port_eco/held.odb
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M6-M7

# Access points of the earlier routes are dropped, as in the ECO stage,
# because the router crashes writing its own over those of edited cells.
foreach access_point [[ord::get_db_block] getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}
detailed_route -output_drc $reports/port_eco_route_drc.rpt -droute_end_iter 16 -verbose 1
puts "port eco: [router_markers $reports/port_eco_route_drc.rpt] markers left by the route"

set open 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr open
  }
}
if {$open > 0} {
  error "port eco: $open nets are left without wires"
}
write_db $build/port_eco/routed.odb
