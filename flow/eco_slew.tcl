source $::env(FLOW_DIR)/backend.tcl

# SLEW ON THE ECO'S OWN ROUTE
# The ECO splits slow nets on the route stage's wires, but then routes every
# net again, and on route-10 that took net15037 (67 scan enable loads over
# 155 um) from 285.3 ps to 322.2 ps at FF. Each round times the block as
# the last route left it. When a net is above the cells' 320 ps limit,
# every net above the target is split and the block is routed again as in
# the ECO, with the leaf clock nets kept as the ECO routed them. The third
# round only checks.
read_db $build/eco_slew/released.odb
set block [ord::get_db_block]
set round $::env(ECO_SLEW_ROUND)
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_parasitic_estimates
source $build/dfm/padded_cells.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M6-M7

# The SPEF of the block as the last route left it, from the session before.
read_spef -corner ss $build/eco_slew/$top.spef
read_spef -corner ff $build/eco_slew/$top.spef

source $::env(FLOW_DIR)/eco_split.tcl
set over [routed_slew_nets]
set listing [open $build/eco_slew/round_$round.txt w]
foreach net $over {
  puts $listing "over [$net getName]"
}

# Register clock pins at TT, from the session before, for the record. The
# stage keeps the leaf clock wires and sizes no clock cell, so it does not
# act on them.
set file [open $build/eco_slew/clock_pins.txt]
set clock_figures [string trim [read $file]]
close $file
if {![regexp {^over (\d+)\nworst ([0-9.]+) (\S+)$} $clock_figures -> clock_over clock_worst clock_pin]} {
  error "eco slew: unparsed clock_pins.txt: $clock_figures"
}
puts $listing "clock pins over $clock_over, worst $clock_worst ps at $clock_pin"
puts "eco slew: round $round, $clock_over register clock pins above 60 ps at TT, worst $clock_worst ps"

if {[llength $over] == 0} {
  close $listing
  puts "eco slew: round $round, no net above the 320 ps limit"
  exit
}
if {$round >= 3} {
  close $listing
  error "eco slew: [llength $over] nets above the 320 ps limit after two splits, e.g. [[lindex $over 0] getName]"
}

# SPLIT ABOVE THE TARGET
# The block is routed again in full after the split, which moves a net's
# slew by up to 37 ps (net15037 in route-10's ECO), so the target lies 50 ps
# under the limit. That took 38 nets of route-10's ECO block.
global_route -start_incremental
set_max_transition 270 [current_design]
set nets [routed_slew_nets]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
foreach net $nets {
  puts $listing "split [$net getName]"
  split_loads $net BUFx6f_ASAP7_75t_R slew${round}_
}
puts "eco slew: round $round, [llength $over] nets above the limit, [llength $nets] nets above 270 ps split by $slew_buffers buffers"

# Only the new buffers are legalized.
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set added $name 1
    puts $listing "added $name"
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
close $listing
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $before $name]
  }
}
check_placement -verbose

# EVERY NET ROUTED AGAIN
# The nets of the new buffers get global routes first. Routing the split
# nets alone left 45 shorts on route-11's first build, because the router
# kept the other nets' wires where the split nets' guides ran. The leaf
# clock nets keep their wires: routed again in route-11's second build, one
# clock gate's register pins went from 59.16 to 60.88 ps at TT.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $added [[$iterm getInst] getName]]} {
      odb::dbWire_destroy [$net getWire]
      incr touched
      break
    }
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_slew_congestion.rpt
proc is_leaf_clock {net} {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || ([[[$iterm getInst] getMaster] isBlock] && [$mterm getName] eq "clk")} {
      return 1
    }
  }
  return 0
}
set rerouted 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[is_leaf_clock $net]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "eco slew: [llength $unguided] nets without wires have no global route, e.g. [lrange $unguided 0 2]"
}
puts "eco slew: $touched split nets and $rerouted more nets lost their wires, $kept leaf clock nets kept theirs"
write_db $build/eco_slew/edit.odb
