set_thread_count $::env(FLOW_THREADS)
set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set build $::env(FLOW_BUILD)
suppress_message STA 1212

# TYPICAL CORNER
# The specification limits the slew at register clock pins at TT, which the
# other stages do not time, so this session reads the TT libraries alone.
foreach vt $::env(VT_LIST) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]]
    read_liberty [lindex $libs 0]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/eco_slew/released.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
read_spef $build/eco_slew/$top.spef

# CLOCK PIN SLEW
set limit 60.0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $limit} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set listing [open $build/eco_slew/clock_pins.txt w]
puts $listing "over $over"
puts $listing [format "worst %.2f %s" $worst $worst_pin]
close $listing
puts [format "eco slew: %d register clock pins above %.0f ps at TT, worst %.2f ps at %s" $over $limit $worst $worst_pin]
