source $::env(FLOW_DIR)/common.tcl

read_physical
read_verilog $build/synth/$top.v
link_design $top

# SWAP EVERY FLOP FOR ITS SCAN TWIN
# The swap runs before the floorplan so that the core is sized with the scan
# flops. SE goes to scan_en now; SI stays open until the chains are stitched
# by location after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set left [llength [get_cells -hierarchical -filter "ref_name =~ DFF*"]]
puts "scan: $swapped flops swapped to SDFH/SDFL, $left plain flops left"
if {$swapped == 0} {
  error "scan: no flop swapped"
}

save_stage scan
