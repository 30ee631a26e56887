# TRUNK CELLS OFF THE STRAPS
# A trunk pin under an M6 strap, or within the spacing of an M5 strap,
# leaves its pin-access window no legal landing for the climb to M6, and
# the trunk then runs below M6 to reach open tracks. Such a cell moves by
# whole sites and by two or four rows (orientation kept) to the nearest
# spot where every trunk pin of it clears the straps. Every trunk cell is
# then locked, so that later legalization leaves it where it is.
set dbu [$block getDbUnitsPerMicron]
set strap_clear_m6 [expr {int(0.30 * $dbu)}]
set strap_clear_m5 [expr {int(0.25 * $dbu)}]
set bin [expr {int(2.0 * $dbu)}]

proc bin_add {table_name box} {
  upvar $table_name table
  global bin
  lassign $box x1 y1 x2 y2
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      dict lappend table "$bx,$by" $box
    }
  }
}

# A box overlaps one in the table, other than the one named self.
proc bin_hit {table_name box {self ""}} {
  upvar $table_name table
  global bin
  lassign $box x1 y1 x2 y2
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $table "$bx,$by"]} {
        continue
      }
      foreach other [dict get $table "$bx,$by"] {
        lassign $other ox1 oy1 ox2 oy2 name
        if {($self eq "" || $name ne $self) && $x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
          return 1
        }
      }
    }
  }
  return 0
}

# strap shadows
set shadows [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer_name [[$sbox getTechLayer] getName]
      if {$layer_name eq "M6"} {
        bin_add shadows [list [$sbox xMin] [expr {[$sbox yMin] - $strap_clear_m6}] [$sbox xMax] [expr {[$sbox yMax] + $strap_clear_m6}]]
      } elseif {$layer_name eq "M5"} {
        bin_add shadows [list [expr {[$sbox xMin] - $strap_clear_m5}] [$sbox yMin] [expr {[$sbox xMax] + $strap_clear_m5}] [$sbox yMax]]
      }
    }
  }
}
if {[dict size $shadows] == 0} {
  error "trunk cells: no M5 or M6 strap in the power grid"
}

# trunk cells and their trunk pins
set trunk_pins [dict create]
foreach net $clock_trunk_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$iterm getBBox]
    dict lappend trunk_pins [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# fixed cells, macros and every trunk cell are obstacles for a moved cell
set obstacles [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]
      || [dict exists $trunk_pins [$inst getName]]} {
    set box [$inst getBBox]
    bin_add obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_rows {box} {
  global rows
  lassign $box x1 y1 x2 y2
  foreach row $rows {
    lassign $row rx1 ry1 rx2 ry2
    if {$y1 == $ry1 && $x1 >= $rx1 && $x2 <= $rx2} {
      return 1
    }
  }
  return 0
}

# Two-row steps keep the cell's orientation and its supply rails.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set candidates {}
foreach dy {0 2 -2 4 -4} {
  for {set dx -24} {$dx <= 24} {incr dx} {
    lappend candidates [list [expr {abs($dx) * $site_width + abs($dy) * $row_height}] $dx $dy]
  }
}
set candidates [lrange [lsort -integer -index 0 $candidates] 1 end]

set moved 0
set stuck {}
dict for {name pins} $trunk_pins {
  set conflict 0
  foreach pin $pins {
    if {[bin_hit shadows $pin]} {
      set conflict 1
    }
  }
  if {!$conflict} {
    continue
  }
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set done 0
  foreach candidate $candidates {
    lassign $candidate - dx dy
    set offset_x [expr {$dx * $site_width}]
    set offset_y [expr {$dy * $row_height}]
    set new [list [expr {[$box xMin] + $offset_x}] [expr {[$box yMin] + $offset_y}] \
      [expr {[$box xMax] + $offset_x}] [expr {[$box yMax] + $offset_y}]]
    if {![in_rows $new] || [bin_hit obstacles $new $name]} {
      continue
    }
    set clear 1
    foreach pin $pins {
      lassign $pin px1 py1 px2 py2
      if {[bin_hit shadows [list [expr {$px1 + $offset_x}] [expr {$py1 + $offset_y}] [expr {$px2 + $offset_x}] [expr {$py2 + $offset_y}]]]} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $offset_x}] [expr {$y + $offset_y}]
    bin_add obstacles [concat $new [list $name]]
    incr moved
    set done 1
    break
  }
  if {!$done} {
    lappend stuck $name
  }
}
puts "cts: [dict size $trunk_pins] trunk cells, $moved moved off the straps, [llength $stuck] without a free spot [lrange $stuck 0 2]"

foreach name [dict keys $trunk_pins] {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
check_placement -verbose

set shadowed 0
dict for {name pins} $trunk_pins {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $clock_trunk_nets $net] < 0} {
      continue
    }
    set box [$iterm getBBox]
    if {[bin_hit shadows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      incr shadowed
    }
  }
}
puts "cts: $shadowed trunk pins left in a strap shadow"
