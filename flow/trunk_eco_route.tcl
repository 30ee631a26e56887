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

# PINS WITHOUT ACCESS
# The access points of the earlier routes are dropped, as in the ECO stage,
# and the router finds them again. On route-10 it stopped all the same with
# DRT-1231 at a scan flop's SE pin 134 um from the only net it had to route.
# The nets of the cells within 1.5 um of each such pin then lose their
# wires and the route is run again.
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
    error "trunk eco: pin $pin_name of DRT-1231 is not in the database"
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

set unrouted [unrouted_nets]
if {$unrouted > 0} {
  set stale 0
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
    incr stale
  }
  puts "trunk eco: $stale access points of the earlier routes dropped"

  # The router's messages are copied to a file of their own, because the
  # session log is not yet written out when the router stops.
  set log $reports/trunk_eco_route.txt
  file delete $log
  set attempt 1
  set route_command [list detailed_route -output_drc $reports/trunk_eco_route_drc.rpt -droute_end_iter 16 -verbose 1]
  while {[catch {tee -file $log $route_command} message]} {
    set pins [unreachable_pins $log]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt >= 3} {
      error $message
    }
    set cleared 0
    foreach pin $pins {
      incr cleared [clear_around $pin 1.5]
    }
    puts "trunk eco: detailed route $attempt stopped on [llength $pins] pins without access, e.g. [lindex $pins 0]; $cleared nets around them lost their wires"
    file rename -force $log $reports/trunk_eco_route_$attempt.txt
    incr attempt
  }
  puts "trunk eco: $unrouted nets routed again, [router_markers $reports/trunk_eco_route_drc.rpt] markers left"
} else {
  puts "trunk eco: no signal net was in the way, nothing to route"
}
set open [unrouted_nets]
if {$open > 0} {
  error "trunk eco: $open nets are left without wires"
}
write_db $build/trunk_eco/routed.odb
