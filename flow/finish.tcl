source $::env(FLOW_DIR)/backend.tcl

load_stage markers
set block [ord::get_db_block]
set reports $build/reports
set final $build/finish
file mkdir $final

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
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
# The SDC's loads come after the first annotation, so it is read again.
read_spef -corner ss $final/$top.spef
read_spef -corner ff $final/$top.spef
report_corners final
foreach scene {ss ff} {
  report_clock_skew -setup -scenes $scene > $reports/final_skew_$scene.rpt
  report_clock_latency -scenes $scene > $reports/final_latency_$scene.rpt
}
