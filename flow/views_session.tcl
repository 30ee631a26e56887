suppress_message STA 1212

# LIBRARIES OF ONE CORNER
# One corner a session, because with several loaded the fast model takes
# the slow clock-to-output. Standard cells come first so that the SDC units
# are theirs (ps, fF). The fakerams have one typical view for every corner.
set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner]} {
  error "views: CORNER is $corner, not one of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]
foreach vt $::env(VT_LIST) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
    if {[llength $libs] == 0} {
      error "views: no $group $vt library at $tag"
    }
    foreach lib $libs {
      read_liberty $lib
    }
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PARASITICS
# The routed block is timed from its own extraction. A database without
# signal routes (a placed one, while the flow is being built) is timed from
# placement estimates, and the log says so.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
  if {!$routed} {
    error "views: $database has no routed signal net for $::env(VIEWS_SPEF)"
  }
  read_spef $::env(VIEWS_SPEF)
  puts "views: parasitics from $::env(VIEWS_SPEF)"
} elseif {$routed} {
  error "views: $database is routed, so VIEWS_SPEF must name its extraction"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "views: no routes in $database, parasitics estimated from placement"
}

# CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc of the
# model, and adds the top's load on an output to the load that the SDC puts
# there. The top gives both its own values, so the drivers and the output
# loads are held back until the model is written. Scan enable stays free for the model,
# so that the scan arcs are in it and the top's case analysis picks the mode.
# A caller may hold back more commands by setting held_commands first.
if {![info exists held_commands]} {
  set held_commands {set_driving_cell set_load}
}
set held {}
foreach command $held_commands {
  rename $command ${command}_now
  proc $command {args} "lappend ::held \[list $command {*}\$args\]"
}
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::env(SDC_FUNC)
foreach command $held_commands {
  rename $command {}
  rename ${command}_now $command
}
foreach command {set_driving_cell set_load} {
  if {[lsearch -index 0 $held $command] < 0} {
    error "views: $::env(SDC_FUNC) has no $command, so none was held back"
  }
}

# ASYNCHRONOUS RESET
# core_rst_n is bounded inside the block, a core period from the pin to
# zrr_reset_sync with the clock latency ignored, and has no hold check. A
# setup arc to core_clk would count that latency in, so the model gives the
# pin no arc. Its timing is enabled again before the integration SDC is
# written.
set asynchronous_inputs [get_ports core_rst_n]
set_disable_timing $asynchronous_inputs
