set_thread_count 1

# EACH MARKER CHECKED AGAIN ON ITS OWN
# drt::check_drc checks the block in tiles of 7 by 7 gcells. Each tile's
# checker loads the shapes that reach 2 um around the tile, and its markers
# are kept wherever they lie, also in that margin, where a wire that ends
# beyond the margin is missing while a via on it is loaded. Checked again
# with its own box as the region, a marker is seen only by the checkers
# whose tiles lie within 0.5 um, whose shapes around it are complete. A
# marker that is not found again is counted as a checker artifact.
read_db $::env(RECHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [split $::env(RECHECK_SHARD) /] shard shards
set work $::env(RECHECK_DIR)

proc read_markers {report} {
  set markers {}
  set kind ""
  set sources ""
  set file [open $report]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      set kind [string trim [string range $line 15 end]]
    } elseif {[string match "srcs:*" $line]} {
      set sources [string trim [string range $line 5 end]]
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
                 - x1 y1 x2 y2 layer]} {
      lappend markers [list $kind $layer $x1 $y1 $x2 $y2 $sources]
    } elseif {$line ne ""} {
      error "marker recheck: unparsed line '$line' in $report"
    }
  }
  close $file
  return $markers
}

set markers [read_markers $::env(RECHECK_MARKERS)]
set out [open $work/recheck_$shard.txt w]
set index 0
foreach marker $markers {
  if {$index % $shards != $shard} {
    incr index
    continue
  }
  lassign $marker kind layer x1 y1 x2 y2 sources

  # A box of no area stands for the whole block, so every box is grown by
  # one database unit.
  set box [list [expr {round($x1 * $dbu) - 1}] [expr {round($y1 * $dbu) - 1}] \
             [expr {round($x2 * $dbu) + 1}] [expr {round($y2 * $dbu) + 1}]]
  set report $work/box_$index.rpt
  drt::check_drc_cmd $report {*}$box ""
  set found 0
  foreach again [read_markers $report] {
    lassign $again kind2 layer2 ax1 ay1 ax2 ay2
    if {$kind2 eq $kind && $layer2 eq $layer && $ax1 <= $x2 && $ax2 >= $x1 && $ay1 <= $y2 && $ay2 >= $y1} {
      set found 1
    }
  }
  puts $out [format "%d %s %s %s %s %s %s %s %s" $index [expr {$found ? "confirmed" : "artifact"}] \
               [string map {" " _} $kind] $layer $x1 $y1 $x2 $y2 $sources]
  file delete $report
  incr index
}
close $out
