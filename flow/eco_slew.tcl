source $::env(FLOW_DIR)/backend.tcl

# SLEW ON THE ECO'S OWN ROUTE
# The ECO splits slow nets on the route stage's wires, but then routes every
# net again, and on route-10 that took net15037 (67 scan enable loads over
# 155 um) from 285.3 ps to 322.2 ps at FF. Each round times the block as
# the last route left it. When a net is above the cells' 320 ps limit, or a
# register clock pin above the specification's 60 ps at TT, every net above
# the target is split, every clock driver that the TT session listed is
# sized up, and the block is routed again as in the ECO. The third round
# only checks.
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

# Register clock pins above the limit at TT, and the drivers to size up,
# from the TT session before.
set clock_over 0
set clock_drivers {}
set file [open $build/eco_slew/clock_pins.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^over (\d+)$} $line -> count]} {
    set clock_over $count
  } elseif {[regexp {^driver (\S+) } $line -> name]} {
    lappend clock_drivers $name
  } elseif {[string trim $line] ne ""} {
    error "eco slew: unparsed line in clock_pins.txt: $line"
  }
}
close $file
puts $listing "clock pins over $clock_over"

if {[llength $over] == 0 && $clock_over == 0} {
  close $listing
  puts "eco slew: round $round, no net above the 320 ps limit and no register clock pin above 60 ps at TT"
  exit
}
if {$round >= 3} {
  close $listing
  error "eco slew: after two rounds [llength $over] nets above the 320 ps limit and $clock_over register clock pins above 60 ps at TT"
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

# CLOCK DRIVERS SIZED UP
# One size up within the tree stage's families. A trunk driver is not
# sized here, because the trunk wires come back as the trunk stage drew
# them.
set larger {
  ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5
  BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx4f BUFx4f BUFx6f BUFx6f BUFx8 BUFx8 BUFx10 BUFx10 BUFx12f
  BUFx12f BUFx16f BUFx16f BUFx24
}
set resized {}
foreach name $clock_drivers {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco slew: clock driver $name is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getNonDefaultRule] ne "NULL"
        && [[$net getNonDefaultRule] getName] eq "clock_trunk"} {
      error "eco slew: clock driver $name drives the trunk net [$net getName]"
    }
  }
  set master [[$inst getMaster] getName]
  set split [string first _ASAP7 $master]
  set family [string range $master 0 [expr {$split - 1}]]
  if {![dict exists $larger $family]} {
    error "eco slew: no larger master for clock driver $name ($master)"
  }
  set new_master [dict get $larger $family][string range $master $split end]
  $inst swapMaster [[ord::get_db] findMaster $new_master]
  $inst setPlacementStatus PLACED
  dict set resized [$inst getName] 1
  puts $listing "resized $name $master $new_master"
}
puts "eco slew: round $round, $clock_over register clock pins above 60 ps at TT, [dict size $resized] clock drivers sized up"

# Only the new buffers and the sized clock drivers are legalized.
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set added $name 1
    puts $listing "added $name"
  } elseif {[dict exists $resized $name]} {
    dict set added $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
close $listing
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ([$inst getPlacementStatus] eq "LOCKED" || [dict exists $resized $name])} {
    $inst setPlacementStatus [dict get $before $name]
  }
}
check_placement -verbose

# EVERY NET ROUTED AGAIN
# The nets of the new and sized cells get global routes first. Routing the split
# nets alone left 45 shorts on route-11's first attempt, because the router
# kept the other nets' wires where those nets' guides ran.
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
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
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
puts "eco slew: $touched nets of new or sized cells and $rerouted more nets lost their wires"
write_db $build/eco_slew/edit.odb
