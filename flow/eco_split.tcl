# ROUTED SLEW
# repair_design judges a buffer by the net's Steiner estimate, so it leaves
# a net whose routed wires are far longer than that estimate. On eco-2 the
# scan enable net of 42 cloned gates (wire 41.6 fF over 60 um) reached
# 374 ps at its far pins, and repair_design added nothing. Such nets get
# their loads split here by location, each half behind a buffer placed at
# its centre, or one buffer halfway to the loads when they are few.
set slew_buffers 0
proc routed_slew_nets {} {
  sta::with_output_to_variable report {report_check_types -max_slew -violators}
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      continue
    }
    set slash [string last / $name]
    if {$slash < 0} {
      puts "slew at port $name is left to the port's driver"
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      error "slew violator $name is not in the database"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_loads {net buffer_cell prefix} {
  global slew_buffers
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [concat [list $iterm] [centre [$iterm getInst]]]
    }
  }
  if {$driver eq "NULL" || [llength $loads] == 0} {
    return
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  if {[llength $loads] < 4} {
    set groups [list $sorted]
  } else {
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    if {[llength $groups] == 1} {
      lassign [centre [$driver getInst]] driver_x driver_y
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    set pins {}
    foreach load $group {
      set iterm [lindex $load 0]
      lappend pins [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    }
    # insert_buffer crashes when it has to make up the names itself.
    incr slew_buffers
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $prefix$slew_buffers -net_name ${prefix}_net$slew_buffers
  }
}
