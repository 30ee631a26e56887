source $::env(FLOW_DIR)/backend.tcl

# MARKERS LEFT BY THE ECO
# The nets with a shape within 2 um of each marker the ECO's route left come
# in without wires, and are routed again around the held trunks and the
# kept wires. The trunk wires are held, and put back afterwards, from the
# trunk stage, whose patches the route and ECO stages of route-6 lost in
# their copies.
read_db $build/markers/held.odb
set block [ord::get_db_block]
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M6-M7
set eco_markers [router_markers $reports/eco_slew_drc.rpt]

# NOTCH WEST EDGE
# Routes down the notch's west edge take the last M5 track before it, and
# a V45 there puts its M4 enclosure 0.061 um from the notch, inside the
# 0.072 um that the LEF's spacing table asks beside a wide shape. The
# router left that spacing on route-2 to route-4 and on both routes of
# route-6. For the reroute, a minimum-width M4 blockage 0.048 um inside
# the edge bars M4 from that track, and the nets within 0.096 um of the
# edge come in without wires as well.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set notch_corner {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    lappend notch_corner [$point getX] [$point getY]
  }
}
if {[llength $notch_corner] != 2} {
  error "markers: the die is not an L with one notch"
}
lassign $notch_corner notch_x notch_y
set dbu [$block getDbUnitsPerMicron]
set edge_blockage [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M4] \
  [expr {$notch_x - int(0.072 * $dbu)}] $notch_y [expr {$notch_x - int(0.048 * $dbu)}] [$die yMax]]

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
if {$unrouted == 0} {
  file copy -force $reports/eco_slew_drc.rpt $reports/markers_drc.rpt
} else {
  detailed_route -output_drc $reports/markers_drc.rpt -droute_end_iter 16 -verbose 1
}
odb::dbObstruction_destroy $edge_blockage
puts "markers: $eco_markers router markers after the ECO, $unrouted nets routed again, [router_markers $reports/markers_drc.rpt] markers left"

set open 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr open
  }
}
if {$open > 0} {
  error "markers: $open nets are left without wires"
}
write_db $build/markers/routed.odb
