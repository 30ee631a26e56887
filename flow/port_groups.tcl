source $::env(FLOW_DIR)/backend.tcl

# WORST SLACK OF EACH PORT GROUP
# Setup at SS and hold at FF of the paths from and to each group's ports,
# on extracted parasitics.
read_db $::env(PORT_GROUPS_DB)
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef -corner ss $::env(PORT_GROUPS_SPEF)
read_spef -corner ff $::env(PORT_GROUPS_SPEF)

set out [open $::env(PORT_GROUPS_REPORT) w]
puts $out "worst slack in ps of $::env(PORT_GROUPS_DB)"
puts $out [format "%-6s %10s %10s %10s %10s" group "setup in" "hold in" "setup out" "hold out"]
foreach group {cmd hit sb cpl miss ahb scan} {
  set row {}
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" ${group}_*]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check scene} {max ss min ff} {
      set paths {}
      if {[llength $ports] > 0} {
        set paths [find_timing_paths $option $ports -path_delay $check -scenes $scene]
      }
      lappend row [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "-"}]
    }
  }
  puts $out [format "%-6s %10s %10s %10s %10s" $group {*}$row]
}
close $out
puts [exec cat $::env(PORT_GROUPS_REPORT)]
