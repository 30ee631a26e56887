source $::env(FLOW_DIR)/backend.tcl

load_stage markers
set block [ord::get_db_block]
set reports $build/reports
set final $build/finish
file mkdir $final

# ROUTED SETUP BY THRESHOLD VOLTAGE
# The ECO's repair times the nets of the cells it changes from placement,
# so a few paths can miss setup once routed and extracted. The three Vt
# flavours of an ASAP7 cell share one footprint and pin layout, so each
# cell on such a path is swapped to its SLVT twin here, and no wire
# changes. Hold is reported after the swap. The SPEF comes from a session
# of its own, because extraction here would drop the router's patches
# from the saved block.
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef -corner ss $final/markers.spef
read_spef -corner ff $final/markers.spef
set db [ord::get_db]
set swapped {}
foreach round {1 2 3} {
  set ends [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0.0]
  if {[llength $ends] == 0} {
    break
  }
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} {
        continue
      }
      set clock_cell 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {$clock_cell} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base]} {
        continue
      }
      set twin [$db findMaster ${base}SL]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      lappend swapped "[$inst getName] $name"
    }
  }
  puts "finish: Vt round $round, [llength $ends] setup misses, [llength $swapped] cells on SLVT so far"
}
set out [open $reports/finish_vt_swaps.rpt w]
foreach entry $swapped {
  puts $out $entry
}
close $out
report_worst_slack -max
report_worst_slack -min

# FILL
# Plain fillers only: decap cells added after routing can break spacing to
# the wires. Each threshold voltage needs its own, since the implant of a
# filler must match its neighbours.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# ROUTER MARKERS AND CELLS
set markers [router_markers $reports/markers_drc.rpt]
puts "finish: $markers router markers, [llength [$block getInsts]] instances with fill"

# TRUNK NETS FOR THE LAYER CHECK ON THE GDS
set out [open $final/trunk_nets.txt w]
foreach net [trunk_nets] {
  puts $out [$net getName]
}
close $out

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches.
write_db $final/$top.odb
write_def $final/$top.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $final/$top.v

# ROUTED TIMING
# One RC deck for the kit, so both corners read the same extraction. The
# extractor does not annotate the timer in this build: the SPEF is read back
# for each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$top.spef
read_spef -corner ss $final/$top.spef
read_spef -corner ff $final/$top.spef
report_corners final
foreach scene {ss ff} {
  report_clock_skew -setup -scenes $scene > $reports/final_skew_$scene.rpt
  report_clock_latency -scenes $scene > $reports/final_latency_$scene.rpt
}
