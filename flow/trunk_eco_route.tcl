source $::env(FLOW_DIR)/backend.tcl

# SIGNAL NETS IN THE WAY OF THE REPAIRED TRUNKS
# The trunk wires come in as special wiring with their spacing blockages,
# and the signal nets that the repair took up are routed again around them.
read_db $build/trunk_eco/held.odb
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M6-M7

proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}

set unrouted [unrouted_nets]
if {$unrouted > 0} {
  detailed_route -output_drc $reports/trunk_eco_route_drc.rpt -droute_end_iter 16 -verbose 1
  puts "trunk eco: $unrouted nets routed again, [router_markers $reports/trunk_eco_route_drc.rpt] markers left"
} else {
  puts "trunk eco: no signal net was in the way, nothing to route"
}
set open [unrouted_nets]
if {$open > 0} {
  error "trunk eco: $open nets are left without wires"
}
write_db $build/trunk_eco/routed.odb
