source $::env(FLOW_DIR)/common.tcl

load_stage place
set block [ord::get_db_block]
set db [ord::get_db]
set stitch_dir $build/stitch
file mkdir $stitch_dir

# CLOCK DOMAIN OF EVERY SCAN FLOP
# The walk goes back from each CLK pin through buffers, inverters and clock
# gates to the clock port.
proc clock_port {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "stitch: clock net [$net getName] driven by $master"
    }
  }
}

set flops {core_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "stitch: [$inst getName] already has SI connected"
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "stitch: [$inst getName] is clocked from $port"
  }
  set box [$inst getBBox]
  dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core_count [llength [dict get $flops core_clk]]
set fabric_count [llength [dict get $flops fabric_clk]]
puts "stitch: $core_count core_clk flops, $fabric_count fabric_clk flops"

# SERPENTINE ORDER
# Strips of twelve rows, west to east in even strips and east to west in odd
# ones (lsort is stable). Consecutive flops in this order are near neighbours.
set strip_height [expr {12 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine {entries} {
  global strip_height
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set strip [expr {$y / $strip_height}]
    set along [expr {$strip % 2 == 0 ? $x : -$x}]
    lappend keyed [list $strip $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# CHAINS
# The fabric_clk flops form the last chain on their own, so no chain crosses
# clock domains and no lockup latch is needed. The core_clk flops are cut
# from the serpentine into the other 15 chains, south to north.
set chain_count 16
set core_chains [expr {$chain_count - 1}]
set core_order [serpentine [dict get $flops core_clk]]
set chains {}
set start 0
for {set i 0} {$i < $core_chains} {incr i} {
  set length [expr {$core_count / $core_chains + ($i < $core_count % $core_chains ? 1 : 0)}]
  lappend chains [list core_clk [lrange $core_order $start [expr {$start + $length - 1}]]]
  incr start $length
}
lappend chains [list fabric_clk [serpentine [dict get $flops fabric_clk]]]

# A chain must not end on a flop of a synchronizer (zrr_sync, zrr_reset_sync),
# whose first stage would then capture the tester's strobe window: the last
# flop that is not one moves to the end.
proc in_synchronizer {inst} {
  return [regexp {_sync/(first_stage|data_out|core_reset)[^/]*$} [$inst getName]]
}
set ordered {}
foreach chain $chains {
  lassign $chain domain members
  if {[in_synchronizer [lindex $members end]]} {
    for {set k [expr {[llength $members] - 2}]} {$k >= 0} {incr k -1} {
      if {![in_synchronizer [lindex $members $k]]} {
        break
      }
    }
    set moved [lindex $members $k]
    set members [concat [lreplace $members $k $k] [list $moved]]
    puts "stitch: [$moved getName] moved to the end of a $domain chain"
  }
  lappend ordered [list $domain $members]
}
set chains $ordered

# STITCH
set scan_in_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set report {}
set unloaded 0
for {set i 0} {$i < $chain_count} {incr i} {
  lassign [lindex $chains $i] domain members

  # scan_in port buffer beside the pin
  set port [$block findBTerm "scan_in\[$i\]"]
  set buffer [odb::dbInst_create $block $scan_in_buffer "scan_in_buffer_$i"]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2000}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$i"]
  [$buffer findITerm Y] connect $net

  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[incr unloaded]"]
      [$inst findITerm QN] connect $net
    }
  }

  # scan_out port buffer: its input was tied low until now
  set port [$block findBTerm "scan_out\[$i\]"]
  set out_buffer ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq ""} {
    error "stitch: scan_out\[$i\] has no port buffer"
  }
  set input [$out_buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  foreach iterm [$tie_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$tie_net getITerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  $input connect $net

  set length [llength $members]
  lappend report [dict create chain $i domain $domain length $length \
    inverting [expr {$length % 2 == 1}] first [[lindex $members 0] getName] last [[lindex $members end] getName]]
  puts [format "stitch: chain %2d %-10s %4d flops, %s" $i $domain $length \
    [expr {$length % 2 ? "inverting" : "non-inverting"}]]
}

# INVERSION PARITY FOR THE SHIFT SIMULATION
# SDFH has only QN, so every flop inverts the shifted bit; the port buffers
# do not invert. Names are written without the database's escapes.
set out [open $stitch_dir/chains.json w]
puts $out "\{\n  \"chains\": \["
set rows {}
foreach entry $report {
  lappend rows [format {    {"chain": %d, "domain": "%s", "length": %d, "inverting": %s, "first": "%s", "last": "%s"}} \
    [dict get $entry chain] [dict get $entry domain] [dict get $entry length] \
    [expr {[dict get $entry inverting] ? "true" : "false"}] \
    [string map {\\ {}} [dict get $entry first]] [string map {\\ {}} [dict get $entry last]]]
}
puts $out [join $rows ",\n"]
puts $out "  \]\n\}"
close $out

# REPAIR AND LEGALIZE
# The hops between serpentine strips and the wires to the south-edge pins are
# long for a QN output: repair_design buffers them.
set ::scan_enable_free 1
read_sdc $::env(SDC_FUNC)
set_parasitic_estimates
set_routing_layers -signal M2-M7 -clock M4-M7
source $build/dfm/padded_cells.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage stitch
