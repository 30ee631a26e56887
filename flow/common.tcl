set_thread_count $::env(FLOW_THREADS)

set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set build $::env(FLOW_BUILD)

suppress_message STA 1212

# LIBRARIES
# Standard cells first, so that the SDC units are theirs (ps, fF); the
# fakeram views are in ns and pF.
set vt_tags {}
foreach vt $::env(VT_LIST) {
  lappend vt_tags [string map {VT {}} $vt]
}
foreach vt $::env(VT_LIST) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

proc read_physical {} {
  global platform vt_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
}

proc load_stage {stage} {
  global build top
  read_db $build/$stage/$top.odb
}

proc save_stage {stage} {
  global build top
  file mkdir $build/$stage
  write_db $build/$stage/$top.odb
}

proc set_parasitic_estimates {} {
  global platform
  source $platform/setRC.tcl
}

# The platform gives M8 and M9 no resistance, and they carry only power here.
proc set_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}
