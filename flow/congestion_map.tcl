# Usage and capacity of each global-route cell, summed over the horizontal and
# the vertical signal layers, as written back by the global router.
proc write_congestion_map {file_name} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "congestion map: no global-route grid in the database"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set layers {}
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend layers $layer [$layer getDirection]
  }
  set out [open $file_name w]
  puts $out "x1,y1,x2,y2,h_usage,h_capacity,v_usage,v_capacity"
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set sum [dict create HORIZONTAL {0 0} VERTICAL {0 0}]
      foreach {layer direction} $layers {
        lassign [dict get $sum $direction] usage capacity
        dict set sum $direction [list [expr {$usage + [$grid getUsage $layer $i $j]}] \
          [expr {$capacity + [$grid getCapacity $layer $i $j]}]]
      }
      puts $out [join [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]] \
        {*}[dict get $sum HORIZONTAL] {*}[dict get $sum VERTICAL]] ,]
    }
  }
  close $out
}
