source $::env(FLOW_DIR)/backend.tcl

load_stage route
set block [ord::get_db_block]
set reports $build/reports
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_parasitic_estimates
source $build/dfm/padded_cells.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M6-M7

set stage_start [clock seconds]
proc step_time {step} {
  global stage_start
  set now [clock seconds]
  puts [format "eco: %-14s %5d s" $step [expr {$now - $stage_start}]]
  set stage_start $now
}

set route_markers [router_markers $reports/route_drc.rpt]

source $::env(FLOW_DIR)/eco_split.tcl

# TIMING ON THE ROUTED WIRES
# The SPEF of the routed block comes from the extraction session before
# this one. Nets that the repair changes are estimated from placement.
estimate_parasitics -placement
read_spef -corner ss $build/eco/route.spef
read_spef -corner ff $build/eco/route.spef
step_time parasitics

# BOUNDED REPAIR
# The incremental global route is opened ahead of the first repair move.
# The repair is timed from placement estimates here, so the global router
# learns of a new or changed net only through this window; the nets of
# eco-1's repair buffers, made before it opened, got neither guides nor
# wires and were left open (159 nets). The cells that exist now keep their
# place; only new and resized cells are legalized, so that few nets lose
# their wires.
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
repair_design
# The split works to 90% of the cells' 320 ps slew limit, because moved
# and rerouted nets come back slower: on eco-3 a 56 um net of an INVx2 that
# met the limit before the ECO left it at 329 ps.
set_max_transition 288 [current_design]
foreach round {1 2} {
  set nets [routed_slew_nets]
  foreach net $nets {
    split_loads $net BUFx6f_ASAP7_75t_R eco_slew
  }
  puts "eco: slew round $round split [llength $nets] nets, $slew_buffers buffers in all"
}
set_max_transition 320 [current_design]
# The repair times a resized cell's nets from placement, and on route-9
# that was 23.5 ps optimistic at its worst endpoint (+5.58 ps estimated,
# -17.96 ps routed, behind a VT swap of a buffer with 32 fF of routed
# load), so the margin covers that error.
# No buffer removal: it merges the global routes of the buffer's two nets,
# and on route-9 it stopped the stage (GRT-0703) because the buffer's pin
# lay on no end of the routed net's segments.
repair_timing -setup -setup_margin 30 -repair_tns 10 -max_iterations 200 -skip_pin_swap -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
# Hold repair visits every violating endpoint, so it is bounded by its
# buffer count instead.
repair_timing -hold -hold_margin 10 -max_buffer_percent 0.5 -verbose
step_time repair

# CELLS BESIDE A MARKER
# Route-2 and route-3 each left one M4 spacing marker where a register at
# the notch's west edge, with its pins within 0.5 um of the die edge, was
# reached by a wire that ended on the edge. Rerouting alone brought it back
# one track away, so the marker nets' cells within 4 um of a marker move
# 1.5 um away from it and are legalized with the new cells.
set moved {}
set drc [open $reports/route_drc.rpt]
set names {}
foreach line [split [read $drc] \n] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    lappend names $name
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    continue
  }
  set marker_x [ord::microns_to_dbu [expr {($x1 + $x2) / 2}]]
  set marker_y [ord::microns_to_dbu [expr {($y1 + $y2) / 2}]]
  set reach [ord::microns_to_dbu 4.0]
  set shift [ord::microns_to_dbu 1.5]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: marker net $name is not in the database"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [centre $inst] x y
      if {[$inst getPlacementStatus] ne "PLACED" || abs($x - $marker_x) > $reach || abs($y - $marker_y) > $reach} {
        continue
      }
      lassign [$inst getLocation] left bottom
      $inst setLocation [expr {$x < $marker_x ? $left - $shift : $left + $shift}] $bottom
      dict set moved [$inst getName] 1
    }
  }
  set names {}
}
close $drc
puts "eco: [dict size $moved] cells beside router markers moved"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
      || [dict exists $moved $name]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}
check_placement -verbose
puts "eco: [dict size $changed] cells added or resized"

# TOUCHED NETS
# Every net on a new or resized cell loses its wires. The global router then
# routes those nets and those of cells that the legalizer moved.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      odb::dbWire_destroy [$net getWire]
      incr touched
      break
    }
  }
}
# Nets that the detailed router left a marker on are routed again as well.
set marked {}
set drc [open $reports/route_drc.rpt]
foreach line [split [read $drc] \n] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    dict set marked $name 1
  }
}
close $drc
foreach name [dict keys $marked] {
  # The report keeps the database's escaped brackets.
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: marker net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: [dict size $marked] nets with router markers lost their wires"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# EVERY NET ROUTED AGAIN
# On route-5 the incremental route after the slew split and the hold
# buffers stalled at 1,014 markers, shorts between new and kept wires on M2
# to M6 that 60 further iterations left as they were. Every signal net
# therefore loses its wires here and is routed again from its guides, as
# in the route stage.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: $rerouted more nets lost their wires, to be routed again with the edited ones"

# Routable signal nets without wires, and how many of them have no guides.
proc unrouted_nets {} {
  set unrouted 0
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  return [list $unrouted $unguided]
}
lassign [unrouted_nets] unrouted unguided
puts "eco: $touched nets on edited cells lost their wires here, $unrouted nets in all are left to route in detail"
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] nets without wires have no global route, e.g. [lrange $unguided 0 2]"
}
step_time global_route

# The trunk nets are held as special wiring for the route, which runs in a
# session of its own after them.
write_db $build/eco/edit.odb
