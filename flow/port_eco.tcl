source $::env(FLOW_DIR)/backend.tcl

read_db $build/marker_eco/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
set edit $build/port_eco
set_routing_layers -signal M2-M7 -clock M6-M7

# PORTS TO BUFFER
# The inputs whose port net's Elmore delay exceeds the bound, as the port net
# listing of the released block chose them.
set chosen {}
set file [open $edit/chosen.txt]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} {
    lappend chosen [string trim $line]
  }
}
close $file
if {[llength $chosen] == 0} {
  error "port eco: no port chosen in $edit/chosen.txt"
}

# The cell of the flow's other input buffers. The pin then sees its 0.53 fF
# instead of the net's 19 fF, and its drive keeps the slew at the far end of
# a 105 um net well inside the cells' 320 ps limit. LVT leaves the SLVT
# share as it was.
set buffer_cell BUFx4_ASAP7_75t_L
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set buffer_width [$buffer_master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padded {}
set file [open $build/dfm/padded_cells.txt]
foreach name [split [read $file] \n] {
  dict set padded $name 1
}
close $file

proc is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

proc is_padded {inst} {
  global padded
  return [expr {$inst ne "" && [dict exists $padded [[$inst getMaster] getName]]}]
}

# FREE SITES NEAR THE PIN
# Runs of fillers within 6 um of the pin, in rows of the buffer's site. The
# buffer goes to the end of a run nearest the pin, one site clear of a padded
# neighbour so that DFM rule 3 still holds.
proc nearest_free_place {pin_x pin_y} {
  global block dbu buffer_width site_width
  set reach [expr {6 * $dbu}]
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {abs([$box xMin] - $pin_x) > $reach || abs([$box yMin] - $pin_y) > $reach} {
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set best {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      if {![is_filler [lindex $cells $first 2]]} {
        continue
      }
      set last $first
      while {$last + 1 < $count && [is_filler [lindex $cells [expr {$last + 1}] 2]]
             && [lindex $cells [expr {$last + 1}] 0] == [lindex $cells $last 1]} {
        incr last
      }
      set left [expr {$first > 0 ? [lindex $cells [expr {$first - 1}] 2] : ""}]
      set right [expr {$last + 1 < $count ? [lindex $cells [expr {$last + 1}] 2] : ""}]
      set low [expr {[lindex $cells $first 0] + ([is_padded $left] ? $site_width : 0)}]
      set high [expr {[lindex $cells $last 1] - ([is_padded $right] ? $site_width : 0)}]
      if {$high - $low >= $buffer_width} {
        set x [expr {min(max($pin_x - $buffer_width / 2, $low), $high - $buffer_width)}]
        set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
        set distance [expr {abs($x + $buffer_width / 2 - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
      set first $last
    }
  }
  if {$best eq ""} {
    error "port eco: no free run of sites within 6 um of the pin at [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu}]"
  }
  return [lrange $best 1 2]
}

proc box_um {name xmin ymin xmax ymax} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $name [expr {double($xmin) / $dbu}] [expr {double($ymin) / $dbu}] \
    [expr {double($xmax) / $dbu}] [expr {double($ymax) / $dbu}]]
}

proc row_at {y} {
  global block
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  error "port eco: no row at y = $y"
}

# BUFFER AT EACH PIN
# The filler under the buffer is removed, the buffer drives the port net's
# loads, and every other cell keeps its place. The fill goes back around it.
global_route -start_incremental
set listing [open $edit/eco_cells.txt w]
set split_nets {}
set index 0
foreach port_name $chosen {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    error "port eco: $port_name is not an input of the block"
  }
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lassign [nearest_free_place $pin_x $pin_y] x y
  set box_x2 [expr {$x + $buffer_width}]
  set row [row_at $y]
  set box_y2 [expr {$y + [[$row getSite] getHeight]}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[is_filler $inst] && [$box yMin] == $y && [$box xMax] > $x && [$box xMin] < $box_x2} {
      puts $listing "removed [box_um [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
      odb::dbInst_destroy $inst
    }
  }

  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  incr index
  set buffer_name pin_buffer$index
  set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
  set buffer_net [odb::dbNet_create $block ${buffer_name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend split_nets [$net getName] ${buffer_name}_out
  set distance [expr {(abs($x + $buffer_width / 2 - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
  puts $listing "added [box_um $buffer_name $x $y $box_x2 $box_y2]"
  puts $listing "split [$net getName] ${buffer_name}_out"
  puts [format "port eco: %s buffered by %s (%s) at %.3f %.3f, %.2f um from the pin, driving %d loads" \
    $port_name $buffer_name $buffer_cell [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance \
    [llength $loads]]
}

set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set before [llength [$block getInsts]]
filler_placement -prefix PORT_ECO_FILLER_ $fillers
global_connect
foreach inst [$block getInsts] {
  if {[string match PORT_ECO_FILLER_* [$inst getName]]} {
    set box [$inst getBBox]
    puts $listing "added [box_um [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  }
}
close $listing
puts "port eco: [expr {[llength [$block getInsts]] - $before}] fillers put back"
check_placement -verbose

global_route -end_incremental -allow_congestion -congestion_report_file $reports/port_eco_congestion.rpt
foreach name $split_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL" || [llength [$net getGuides]] == 0} {
    error "port eco: net $name is not ready to route: wire [$net getWire], [llength [$net getGuides]] guides"
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
if {$unrouted != [llength $split_nets]} {
  error "port eco: $unrouted nets without wires, [llength $split_nets] expected"
}
puts "port eco: [llength $split_nets] nets to route: $split_nets"
write_db $edit/edit.odb
