source $::env(FLOW_DIR)/backend.tcl

read_db $build/trunk_eco/released.odb
set block [ord::get_db_block]
set reports $build/reports
set final $build/trunk_eco

# ROUTER CHECK OF THE WHOLE BLOCK
# The repaired trunk wires were drawn by script, so the router's checker
# runs on every shape of the block. It finds markers on the released block
# too, which its routes did not report, so every marker must also be one of
# the released block's: same kind, box and layer.
proc marker_keys {report} {
  set keys {}
  set kind ""
  set drc [open $report]
  foreach line [split [read $drc] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      set kind $line
    } elseif {[string match "bbox =*" $line]} {
      lappend keys "$kind $line"
    }
  }
  close $drc
  return $keys
}

drt::check_drc -output_file $reports/trunk_eco_drc.rpt
set start [marker_keys $reports/finish_check_drc.rpt]
set markers [marker_keys $reports/trunk_eco_drc.rpt]
set new {}
foreach key $markers {
  if {$key ni $start} {
    lappend new $key
  }
}
puts "trunk eco: [llength $markers] router markers on the whole block, [llength $start] on the released block, [llength $new] new"
if {[llength $new] > 0} {
  error "trunk eco: new router markers [lrange $new 0 2], see $reports/trunk_eco_drc.rpt"
}

# TRUNK NETS FOR THE LAYER CHECK ON THE GDS
set out [open $final/trunk_nets.txt w]
foreach net [trunk_nets] {
  puts $out [$net getName]
}
close $out

# DATABASE, DEF AND NETLIST
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db $final/$top.odb
write_def $final/$top.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $final/$top.v

# ROUTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$top.spef
read_spef -corner ss $final/$top.spef
read_spef -corner ff $final/$top.spef
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef -corner ss $final/$top.spef
read_spef -corner ff $final/$top.spef
report_corners trunk_eco
foreach scene {ss ff} {
  report_clock_skew -setup -scenes $scene > $reports/trunk_eco_skew_$scene.rpt
  report_clock_latency -scenes $scene > $reports/trunk_eco_latency_$scene.rpt
}
