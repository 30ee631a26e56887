source $::env(FLOW_DIR)/backend.tcl

read_db $build/port_eco/released.odb
set block [ord::get_db_block]
set reports $build/reports
set final $build/port_eco

# ROUTER CHECK OF THE WHOLE BLOCK
# Each marker is then checked again on its own box, and the stage fails on
# any that is found again.
drt::check_drc -output_file $reports/port_eco_drc.rpt
puts "port eco: [router_markers $reports/port_eco_drc.rpt] router markers on the whole block"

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
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef -corner ss $final/$top.spef
read_spef -corner ff $final/$top.spef
report_corners port_eco
foreach scene {ss ff} {
  report_clock_skew -setup -scenes $scene > $reports/port_eco_skew_$scene.rpt
  report_clock_latency -scenes $scene > $reports/port_eco_latency_$scene.rpt
}
