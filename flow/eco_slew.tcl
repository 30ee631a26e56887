source $::env(FLOW_DIR)/backend.tcl

# SLEW ON THE ECO'S OWN ROUTE
# The ECO splits slow nets on the route stage's wires, but then routes every
# net again, and on route-10 that took net15037 (67 scan enable loads over
# 155 um) from 285.3 ps to 322.2 ps at FF. In the first round every net
# above the target on the ECO's routed and extracted block is split, and
# only the split nets are routed again. The second round checks the result
# against the cells' limit.
read_db $build/eco/released.odb
set block [ord::get_db_block]
set round $::env(ECO_SLEW_ROUND)
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_parasitic_estimates
source $build/dfm/padded_cells.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M6-M7
read_spef -corner ss $build/eco/$top.spef
read_spef -corner ff $build/eco/$top.spef

source $::env(FLOW_DIR)/eco_split.tcl
set listing [open $build/eco/slew_nets_$round.txt w]

# CHECK OF THE SECOND ROUND
# The split nets come back from their own short route, so a net left above
# the target but within the limit is listed and kept.
if {$round == 2} {
  set nets [routed_slew_nets]
  foreach net $nets {
    puts $listing "over [$net getName]"
  }
  close $listing
  if {[llength $nets] > 0} {
    error "eco slew: [llength $nets] nets above the 320 ps limit after the split, e.g. [[lindex $nets 0] getName]"
  }
  set_max_transition 300 [current_design]
  puts "eco slew: no net above the limit, [llength [routed_slew_nets]] between 300 and 320 ps"
  exit
}

# SPLIT ABOVE THE TARGET
# The 20 ps margin covers the route of the split nets alone, which leaves
# every other wire in place.
set_max_transition 300 [current_design]
set nets [routed_slew_nets]
if {[llength $nets] == 0} {
  close $listing
  puts "eco slew: no net above 300 ps on the ECO's route"
  exit
}

global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}
foreach net $nets {
  puts $listing "split [$net getName]"
  split_loads $net BUFx6f_ASAP7_75t_R routed_slew
}
puts "eco slew: [llength $nets] nets above 300 ps split by $slew_buffers buffers"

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

# The nets of the new buffers lose their wires and are routed alone.
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $added [[$iterm getInst] getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend split_nets [$net getName]
      break
    }
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_slew_congestion.rpt
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
      error "eco slew: net [$net getName] has no global route"
    }
  }
}
if {$unrouted != [llength $split_nets]} {
  error "eco slew: $unrouted nets without wires, [llength $split_nets] expected"
}
puts "eco slew: [llength $split_nets] nets to route: $split_nets"
write_db $build/eco/slew_edit.odb
