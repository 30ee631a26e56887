# PIN-ACCESS WINDOWS
# The pin box grown by 0.5 um, as DFM rule 1 defines pin access. Two
# windows that meet would let the router join their pins below M6 through
# the union. Each such pair is cut halfway between the two pins, on the
# axis where they are further apart, leaving a 0.1 um gap that no wire
# crosses.
proc pin_windows {nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {int(0.5 * $dbu)}]
  set windows {}
  foreach net $nets {
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
    }
    foreach box $boxes {
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set gap [expr {int(0.1 * $dbu)}]
  set half_gap [expr {$gap / 2}]
  set windows [lsort -integer -index 0 $windows]
  set count [llength $windows]
  set cuts 0
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $windows $i] ax1 ay1 ax2 ay2 apx1 apy1 apx2 apy2
      lassign [lindex $windows $j] bx1 by1 bx2 by2 bpx1 bpy1 bpx2 bpy2
      if {$bx1 >= $ax2 + $gap + 2 * $margin} {
        break
      }
      if {$bx1 >= $ax2 + $gap || $ax1 >= $bx2 + $gap || $by1 >= $ay2 + $gap || $ay1 >= $by2 + $gap} {
        continue
      }
      set gap_x [expr {max($bpx1 - $apx2, $apx1 - $bpx2)}]
      set gap_y [expr {max($bpy1 - $apy2, $apy1 - $bpy2)}]
      if {$gap_x >= $gap_y} {
        if {$apx2 <= $bpx1} {
          set middle [expr {($apx2 + $bpx1) / 2}]
          set ax2 [expr {min($ax2, max($apx2, $middle - $half_gap))}]
          set bx1 [expr {max($bx1, min($bpx1, $middle + $half_gap))}]
        } else {
          set middle [expr {($bpx2 + $apx1) / 2}]
          set bx2 [expr {min($bx2, max($bpx2, $middle - $half_gap))}]
          set ax1 [expr {max($ax1, min($apx1, $middle + $half_gap))}]
        }
      } else {
        if {$apy2 <= $bpy1} {
          set middle [expr {($apy2 + $bpy1) / 2}]
          set ay2 [expr {min($ay2, max($apy2, $middle - $half_gap))}]
          set by1 [expr {max($by1, min($bpy1, $middle + $half_gap))}]
        } else {
          set middle [expr {($bpy2 + $apy1) / 2}]
          set by2 [expr {min($by2, max($bpy2, $middle - $half_gap))}]
          set ay1 [expr {max($ay1, min($apy1, $middle + $half_gap))}]
        }
      }
      lset windows $i [lreplace [lindex $windows $i] 0 3 $ax1 $ay1 $ax2 $ay2]
      lset windows $j [lreplace [lindex $windows $j] 0 3 $bx1 $by1 $bx2 $by2]
      incr cuts
    }
  }
  puts "trunks: [llength $windows] pin windows, $cuts pairs cut apart"
  return $windows
}

# BLOCKAGES ON M2 TO M5
# Everything outside the windows, as horizontal slabs of free spans.
proc block_outside {windows} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set die_x1 [$die xMin]
  set die_x2 [$die xMax]
  set ys [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend ys [lindex $window 1] [lindex $window 3]
  }
  set ys [lsort -integer -unique $ys]
  set slabs {}
  set previous ""
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set y1 [lindex $ys $i]
    set y2 [lindex $ys [expr {$i + 1}]]
    if {$y1 < [$die yMin] || $y2 > [$die yMax]} {
      continue
    }
    set spans {}
    foreach window $windows {
      lassign $window wx1 wy1 wx2 wy2
      if {$wy1 <= $y1 && $wy2 >= $y2} {
        lappend spans [list $wx1 $wx2]
      }
    }
    set free {}
    set x $die_x1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx1 sx2
      if {$sx1 > $x} {
        lappend free [list $x [expr {min($sx1, $die_x2)}]]
      }
      set x [expr {max($x, $sx2)}]
    }
    if {$x < $die_x2} {
      lappend free [list $x $die_x2]
    }
    if {$previous ne "" && [lindex $previous 2] eq $free && [lindex $previous 1] == $y1} {
      lset previous 1 $y2
    } else {
      if {$previous ne ""} {
        lappend slabs $previous
      }
      set previous [list $y1 $y2 $free]
    }
  }
  lappend slabs $previous
  set created {}
  foreach layer_name {M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    foreach slab $slabs {
      lassign $slab y1 y2 free
      foreach span $free {
        lassign $span x1 x2
        if {$x2 > $x1} {
          lappend created [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
        }
      }
    }
  }
  puts "trunks: [llength $slabs] slabs, [llength $created] blockages on M2 to M5"
  return $created
}

# STACK GROUPS ON M7
# The V6/V7 stacks under one M9 crossing sit on every second M7 track, and
# the wide-pad spacing closes the tracks between their pads. Each group is
# kept out, pads grown by 0.08 um, so that M7 trunk wires pass it on open
# tracks instead of jogging down to M5 beside it.
proc block_stack_groups {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set halo [expr {int(0.08 * [$block getDbUnitsPerMicron])}]
  set created {}
  set m7 [$tech findLayer M7]
  set pads {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL" || [$via getName] ni {VIA67 VIA78}} {
          continue
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            lappend pads [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      }
    }
  }
  if {[llength $pads] == 0} {
    error "trunks: no V6/V7 stack in the power grid"
  }
  set pads [lsort -integer -index 1 [lsort -integer -index 0 $pads]]
  set groups {}
  foreach pad $pads {
    lassign $pad x1 y1 x2 y2
    set joined 0
    for {set k [expr {[llength $groups] - 1}]} {$k >= 0 && $k >= [llength $groups] - 8} {incr k -1} {
      lassign [lindex $groups $k] gx1 gy1 gx2 gy2
      if {$y1 <= $gy2 && $y2 >= $gy1 && $x1 <= $gx2 + 4 * $halo} {
        lset groups $k [list [expr {min($gx1, $x1)}] [expr {min($gy1, $y1)}] [expr {max($gx2, $x2)}] [expr {max($gy2, $y2)}]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups $pad
    }
  }
  foreach group $groups {
    lassign $group x1 y1 x2 y2
    lappend created [odb::dbObstruction_create $block $m7 [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  }
  puts "trunks: [llength $pads] M7 stack pads in [llength $groups] groups kept out"
  return $created
}
