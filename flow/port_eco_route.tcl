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

# PINS WITHOUT ACCESS
# On route-11 the router stopped with DRT-1231 at a cell pin far from the
# two nets it had to route, as the ECO and trunk ECO routes have. The nets
# of the cells within 1.5 um of each such pin then lose their wires and the
# route is run again.
proc unreachable_pins {log} {
  set pins {}
  if {[file exists $log]} {
    set file [open $log]
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]] {
      lappend pins $pin
    }
    close $file
  }
  return [lsort -unique $pins]
}

proc clear_around {pin_name distance} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\ {}} $pin_name]]
  }
  if {$iterm eq "NULL"} {
    error "port eco: pin $pin_name of DRT-1231 is not in the database"
  }
  set box [[$iterm getInst] getBBox]
  set margin [ord::microns_to_dbu $distance]
  set cleared 0
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] - $margin || [$other xMin] > [$box xMax] + $margin
        || [$other yMax] < [$box yMin] - $margin || [$other yMin] > [$box yMax] + $margin} {
      continue
    }
    foreach near [$inst getITerms] {
      set net [$near getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  return $cleared
}

# The router's messages are copied to a file of their own, because the
# session log is not yet written out when the router stops.
set log $reports/port_eco_route.txt
set attempt 1
set route_command [list detailed_route -output_drc $reports/port_eco_route_drc.rpt -droute_end_iter 16 -verbose 1]
while {[catch {tee -file $log $route_command} message]} {
  set pins [unreachable_pins $log]
  if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt >= 3} {
    error $message
  }
  set cleared 0
  foreach pin $pins {
    incr cleared [clear_around $pin 1.5]
  }
  puts "port eco: detailed route $attempt stopped on [llength $pins] pins without access, e.g. [lindex $pins 0]; $cleared nets around them lost their wires"
  file rename -force $log $reports/port_eco_route_$attempt.txt
  incr attempt
}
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
