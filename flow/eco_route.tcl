source $::env(FLOW_DIR)/backend.tcl

# The edited block with the trunk nets held as special wiring. The slew
# split's nets are routed by this script too, in a session of their own.
read_db $::env(ECO_ROUTE_HELD)
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M6-M7
set route_markers [router_markers $reports/route_drc.rpt]

set stage_start [clock seconds]
proc step_time {step} {
  global stage_start
  set now [clock seconds]
  puts [format "eco: %-14s %5d s" $step [expr {$now - $stage_start}]]
  set stage_start $now
}

# PINS WITHOUT ACCESS
# The detailed router stops with DRT-1231 when the existing wires around a
# pin of a net it must route leave that pin no access point (route-5's ECO:
# a flop's scan enable pin after the slew split). The nets of the cells
# within 1.5 um of such a pin then lose their wires too, keeping their
# guides, and the route is run again.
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
    error "eco: pin $pin_name of DRT-1231 is not in the database"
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

# STALE ACCESS POINTS
# The access points that the route stage wrote stay in the database, also on
# cells that the ECO has resized or added, and the router crashed while it
# wrote its own back over them (route-9). They are dropped here, and the
# router finds them again for every cell.
set stale 0
foreach access_point [[ord::get_db_block] getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
  incr stale
}
puts "eco: $stale access points of the route stage dropped"

# The router's messages are copied to a file of their own, because the
# session log is not yet written out when the router stops.
set log $::env(ECO_ROUTE_LOG)
set drc_report $::env(ECO_ROUTE_DRC)
set attempt 1
# tee runs its command unsubstituted, so the report path is put in here.
set route_command [list detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1]
while {[catch {tee -file $log $route_command} message]} {
  set pins [unreachable_pins $log]
  if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt >= 3} {
    error $message
  }
  set cleared 0
  foreach pin $pins {
    incr cleared [clear_around $pin 1.5]
  }
  puts "eco: detailed route $attempt stopped on [llength $pins] pins without access, e.g. [lindex $pins 0]; $cleared nets around them lost their wires"
  incr attempt
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted nets are left without wires after the detailed route"
}
step_time detailed_route

# CONVERGENCE
# A diverging route (route-1's incremental attempt reported 3.35 million
# markers) stops the stage. A few markers more than the routed block had
# are left to the sign-off's routing check, which lists every one.
set eco_markers [router_markers $drc_report]
puts "eco: $eco_markers router markers after the ECO, $route_markers after the detailed route"
if {$eco_markers > 2 * $route_markers + 10} {
  error "eco: the ECO's detailed route left $eco_markers markers against the routed block's $route_markers"
}

# Saved ahead of the trunk wires' return and of extraction, which drops the
# router's patch wires and reorders the wires.
write_db $::env(ECO_ROUTE_OUT)
