set platform $::env(PLATFORM_DIR)
set top $::env(TOP)
set corner $::env(CORNER)
set database $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)
file mkdir $views

# The derates are recorded as they are read, so that the early model can be
# timed without them, as write_timing_model times the late one. They cannot
# be held back, because the port budgets pick their reference register from
# the derated clock arrivals.
set derates {}
rename set_timing_derate set_timing_derate_as_read
proc set_timing_derate {args} {
  lappend ::derates $args
  set_timing_derate_as_read {*}$args
}
source $::env(FLOW_DIR)/views_session.tcl
rename set_timing_derate {}
rename set_timing_derate_as_read set_timing_derate

# TIMING MODEL GRID
# write_timing_model gives scalar check arcs and clock-to-output tables of
# load alone, for the edges that the session puts on the pins. It is run at
# every point of a grid of edges, the clock ports at one transition and the
# data inputs at another, and the points are merged below into tables of
# the clock pin's transition and, for the checks, the data pin's.
set clock_transitions $::env(MODEL_CLOCK_TRANSITIONS)
set data_transitions $::env(MODEL_DATA_TRANSITIONS)
set clock_names [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set clock_ports [get_ports $clock_names]
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni $clock_names} {
    lappend data_inputs $port
  }
}
set grid_dir $views/model_grid
file mkdir $grid_dir
set grid {}
foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition $clock_ports
  foreach data_transition $data_transitions {
    set_input_transition $data_transition $data_inputs
    set point_model $grid_dir/${top}_${corner}_${clock_transition}_$data_transition.lib
    write_timing_model -library_name ${top}_$corner -cell_name $top $point_model
    set handle [open $point_model]
    dict set grid [list $clock_transition $data_transition] [split [read $handle] "\n"]
    close $handle
  }
}
set_input_transition 0 $data_inputs
puts "views: [dict size $grid] models written at $tag, clock edges of $clock_transitions ps,\
  data edges of $data_transitions ps"

# LOADS AND PIN CAPACITANCES
set ideal_lines [dict get $grid [list [lindex $clock_transitions 0] [lindex $data_transitions 0]]]
set loads {}
set pin ""
set pin_capacitances {}
set templates 0
foreach line $ideal_lines {
  regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
  if {[regexp {^\s*capacitance : ([0-9.]+);$} $line -> capacitance]} {
    dict set pin_capacitances $pin $capacitance
  }
  if {[regexp {^\s*lu_table_template\(} $line]} {
    incr templates
  }
  if {[regexp {^\s*index_1\("([^"]*)"\);$} $line -> index]} {
    foreach load [split $index ","] {
      lappend loads [string trim $load]
    }
  }
}
set loads [lsort -unique -real $loads]
if {$templates != 1} {
  error "views: write_timing_model gave $templates table templates, not one load template"
}

# EARLIEST CLOCK TO OUTPUT
# write_timing_model keeps one delay an arc, the latest. The early model's
# clock-to-output tables hold the block's earliest arrival and fastest
# transition at each load of the index and at each clock edge, so that a top
# reads it as the min library of the corner. A top counts the model pin's own
# capacitance into the table index, so each port is timed at the index less
# that capacitance.
proc earliest_at {loads pin_capacitances} {
  set outputs [get_ports -filter "direction == output" *]
  set earliest {}
  foreach load $loads {
    foreach port $outputs {
      set_load [expr {$load - [dict get $pin_capacitances [get_full_name $port]]}] $port
    }
    foreach port $outputs {
      set name [get_full_name $port]
      sta::redirect_string_begin
      sta::report_arrival_wrt_clks [sta::get_port_pin $port] [sta::cmd_scene] 0 5
      set report [string trim [sta::redirect_string_end]]
      foreach line [split $report "\n"] {
        if {$line eq ""} {
          continue
        }
        if {![regexp {^\((\S+) \^\) r (-?[0-9.]+):\S+ f (-?[0-9.]+):\S+$} $line -> clock rise fall]} {
          error "views: arrival at $name not read from '$line'"
        }
        dict set earliest $name $clock $load cell_rise $rise
        dict set earliest $name $clock $load cell_fall $fall
        dict set earliest $name $clock $load rise_transition [get_property $port slew_min_rise]
        dict set earliest $name $clock $load fall_transition [get_property $port slew_min_fall]
      }
    }
  }
  set_load 0 $outputs
  return $earliest
}

proc refill_early {lines earliest} {
  set pin ""
  set type ""
  set arcs 0
  set tables 0
  set refilled {}
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
    regexp {^\s*related_pin : "([^"]+)";$} $line -> related
    regexp {^\s*(\w+)\(\w+\) \{$} $line -> table
    regexp {^\s*index_1\("([^"]*)"\);$} $line -> index
    if {[regexp {^\s*timing\(\) \{$} $line]} {
      set related ""
      set type ""
    }
    if {[regexp {^\s*timing_type : (\w+);$} $line -> type] && $type eq "rising_edge"} {
      incr arcs
    }
    if {$type eq "rising_edge" && [regexp {^(\s*)values\(} $line -> indent]} {
      set values {}
      foreach load [split $index ","] {
        set load [string trim $load]
        if {![dict exists $earliest $pin $related $load $table]} {
          error "views: no earliest $table at $pin from $related at $load fF"
        }
        lappend values [format %.5f [dict get $earliest $pin $related $load $table]]
      }
      set line "${indent}values(\"[join $values ,]\");"
      incr tables
    }
    lappend refilled $line
  }
  if {$arcs == 0 || $tables != 4 * $arcs} {
    error "views: $tables tables refilled for $arcs clock-to-output arcs"
  }
  return $refilled
}

set early_grid $grid
set data_ideal [lindex $data_transitions 0]
unset_timing_derate
foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition $clock_ports
  set key [list $clock_transition $data_ideal]
  dict set early_grid $key [refill_early [dict get $grid $key] [earliest_at $loads $pin_capacitances]]
}
set_input_transition 0 $clock_ports
foreach derate $derates {
  set_timing_derate {*}$derate
}

# MERGED TABLES
# The grid's models differ in their values alone. A check arc's value
# becomes a table of the clock pin's transition by the data pin's, a
# clock-to-output table a table of the clock pin's transition by the load,
# taken at the ideal data edge, and a clock tree value a table of the clock
# pin's transition.
proc index_line {indent name values} {
  return "$indent$name\(\"[join [lmap value $values {format %.5f $value}] {, }]\");"
}

proc values_lines {indent rows} {
  set lines {}
  set last [expr {[llength $rows] - 1}]
  set count 0
  foreach row $rows {
    set text "\"[join $row {, }]\""
    if {$count == 0} {
      set text "${indent}values($text"
    } else {
      set text "$indent       $text"
    }
    append text [expr {$count == $last ? ");" : ", \\"}]
    lappend lines $text
    incr count
  }
  return $lines
}

proc row_at {grid key at} {
  set line [lindex [dict get $grid $key] $at]
  if {![regexp {^\s*values\("([^"]*)"\);$} $line -> values]} {
    error "views: no values at line [expr {$at + 1}] of the model at edges $key"
  }
  return [lmap value [split $values ","] {string trim $value}]
}

proc merge_grid {grid clock_transitions data_transitions loads} {
  set data_ideal [lindex $data_transitions 0]
  set base [dict get $grid [list [lindex $clock_transitions 0] $data_ideal]]
  dict for {key lines} $grid {
    if {[llength $lines] != [llength $base]} {
      error "views: the model at edges $key has [llength $lines] lines, the ideal one [llength $base]"
    }
  }
  set merged {}
  set type ""
  set skip 0
  for {set at 0} {$at < [llength $base]} {incr at} {
    set line [lindex $base $at]
    dict for {key lines} $grid {
      if {[lindex $lines $at] ne $line && ![regexp {^\s*values\(} $line]} {
        error "views: the model at edges $key differs from the ideal one at line [expr {$at + 1}]"
      }
    }
    if {[regexp {^(\s*)lu_table_template\(} $line -> indent]} {
      lappend merged "${indent}lu_table_template(constraint_template) \{" \
        "$indent  variable_1 : related_pin_transition;" "$indent  variable_2 : constrained_pin_transition;" \
        [index_line "$indent  " index_1 $clock_transitions] [index_line "$indent  " index_2 $data_transitions] \
        "$indent\}" \
        "${indent}lu_table_template(delay_template) \{" \
        "$indent  variable_1 : input_net_transition;" "$indent  variable_2 : total_output_net_capacitance;" \
        [index_line "$indent  " index_1 $clock_transitions] [index_line "$indent  " index_2 $loads] "$indent\}" \
        "${indent}lu_table_template(clock_tree_template) \{" "$indent  variable_1 : input_net_transition;" \
        [index_line "$indent  " index_1 $clock_transitions] "$indent\}"
      set skip 1
      continue
    }
    if {$skip} {
      if {[regexp {^\s*\}$} $line]} {
        set skip 0
      }
      continue
    }
    if {[regexp {^\s*timing\(\) \{$} $line]} {
      set type ""
    }
    regexp {^\s*timing_type : (\w+);$} $line -> type
    if {![regexp {^(\s*)(\w+)\((scalar|template_1)\) \{$} $line -> indent table template]} {
      lappend merged $line
      continue
    }

    # One table group: its header, an optional index and its values
    set index ""
    if {[regexp {^\s*index_1\("([^"]*)"\);$} [lindex $base [expr {$at + 1}]] -> index]} {
      incr at
    }
    incr at
    set rows {}
    if {$type in {setup_rising hold_rising} && $template eq "scalar"} {
      lappend merged "$indent$table\(constraint_template) \{" [index_line "$indent  " index_1 $clock_transitions] \
        [index_line "$indent  " index_2 $data_transitions]
      foreach clock_transition $clock_transitions {
        lappend rows [lmap data_transition $data_transitions {
          lindex [row_at $grid [list $clock_transition $data_transition] $at] 0}]
      }
    } elseif {$type eq "rising_edge" && $template eq "template_1" && $index ne ""} {
      lappend merged "$indent$table\(delay_template) \{" [index_line "$indent  " index_1 $clock_transitions] \
        [index_line "$indent  " index_2 [lmap load [split $index ","] {string trim $load}]]
      foreach clock_transition $clock_transitions {
        lappend rows [row_at $grid [list $clock_transition $data_ideal] $at]
      }
    } elseif {$type in {min_clock_tree_path max_clock_tree_path} && $template eq "scalar"} {
      lappend merged "$indent$table\(clock_tree_template) \{" [index_line "$indent  " index_1 $clock_transitions]
      lappend rows [lmap clock_transition $clock_transitions {
        lindex [row_at $grid [list $clock_transition $data_ideal] $at] 0}]
    } else {
      error "views: a $table table of type $template in a $type arc, which the merge does not index"
    }
    lappend merged {*}[values_lines "$indent  " $rows]
  }
  return $merged
}

# SUPPLY PINS
# The model lists the supply ports as plain inputs. They become supply pins
# at the corner's voltage, so that a top does not take them for signals.
proc supply_pins {text block} {
  if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);[^\n]*\n} $text line voltage]} {
    error "views: no nominal voltage in the model"
  }
  set voltage_maps ""
  foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pin_group "\n    pg_pin(\"$name\") \{\n      pg_type : primary_[string tolower $type];\n      voltage_name : \"$name\";\n    \}\n"
    if {[regsub "\n    pin\\(\"$name\"\\) \{\[^\}\]*\}\n" $text $pin_group text] != 1} {
      error "views: supply port $name is not a plain pin of the model"
    }
    append voltage_maps "  voltage_map($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
  }
  if {$voltage_maps eq ""} {
    error "views: no supply port in the block"
  }
  set at [expr {[string first $line $text] + [string length $line]}]
  return "[string range $text 0 [expr {$at - 1}]]$voltage_maps[string range $text $at end]"
}

# LATE AND EARLY MODELS
set model $views/${top}_$corner.lib
set handle [open $model w]
puts $handle "/* Generated by flow/views.tcl (write_timing_model at $tag on a grid of clock and data edges)\
  from the finished block. */"
puts -nonewline $handle [supply_pins [join [merge_grid $grid $clock_transitions $data_transitions $loads] "\n"] $block]
close $handle
puts "views: $model written at $tag"

set early_lines [merge_grid $early_grid $clock_transitions $data_transitions $loads]
set library_at [lsearch -regexp $early_lines {^library \(}]
lset early_lines $library_at "library (${top}_${corner}_early) \{"
set early_model $views/${top}_${corner}_early.lib
set handle [open $early_model w]
puts $handle "/* Generated by flow/views.tcl (write_timing_model at $tag on a grid of clock and data edges,\
  clock-to-output tables from the earliest arrivals) from the finished block. */"
puts -nonewline $handle [supply_pins [join $early_lines "\n"] $block]
close $handle
puts "views: $early_model written at $tag"

# The abstract and the constraints do not depend on the corner, so only the
# slow corner's session writes them.
if {$corner ne "ss"} {
  exit
}

# CONSTRAINTS FOR INTEGRATION
# The functional mode as signed off: drivers in place and scan held off. The
# written file is flat, with the port budgets resolved to one register's
# clock pin near the mean arrival, so it needs none of the flow's scripts.
unset_disable_timing $asynchronous_inputs
foreach command $held {
  {*}$command
}
set_case_analysis 0 [get_ports scan_en]
write_sdc -no_timestamp -digits 3 $views/$top.sdc
set handle [open $views/$top.sdc]
set lines [split [read $handle] "\n"]
close $handle

# OpenSTA cannot unset an input transition, and the model grid left one on
# every input. The flow's SDC sets none, so they are dropped, and the
# driving cells stand alone as they were signed off.
set lines [lsearch -all -inline -not -glob $lines {set_input_transition *}]

# write_sdc lists the macro derates in an order that changes from session to
# session. They name one library cell each, so they are sorted to keep a
# rebuild's file equal to the committed one.
set derate_lines {}
set derate_positions {}
set position 0
foreach line $lines {
  if {[string match {set_timing_derate * \[get_lib_cells *} $line]} {
    lappend derate_lines $line
    lappend derate_positions $position
  }
  incr position
}
foreach position $derate_positions line [lsort $derate_lines] {
  lset lines $position $line
}
set handle [open $views/$top.sdc w]
puts $handle "# Generated by flow/views.tcl (write_sdc at SS) from the finished block."
puts -nonewline $handle [join $lines "\n"]
close $handle

# ABSTRACT
# write_abstract_lef gives the pins well, but its obstructions cover the box:
# the notch and the reserved M7 tracks come out blocked. Its obstructions are
# replaced by the L on M1 to M8, with a gap on M7 over each reserved track as
# wide as a wire and its spacing on both sides. M9 holds only the supply pins.
write_abstract_lef -bloat_occupied_layers $views/${top}_stock.lef

source $::env(FLOW_BUILD)/dfm/reserved_m7.tcl

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc lef_um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

source $::env(FLOW_DIR)/views_outline.tcl
set slabs [die_slabs $block inside]

set m7 [$tech findLayer M7]
set m7_width [$m7 getWidth]
set gap_half [expr {[dbu $reserved_m7_width] / 2 + [$m7 getSpacing]}]

set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M8} {
  append obstructions "    LAYER $layer ;\n"
  foreach slab $slabs {
    append obstructions "      RECT [join [lmap value $slab {lef_um $value}]] ;\n"
  }
}
append obstructions "    LAYER M7 DESIGNRULEWIDTH [lef_um $m7_width] ;\n"
set gaps 0
foreach slab $slabs {
  lassign $slab left bottom right top_y
  set start $left
  for {set x [dbu $reserved_m7_first]} {$x - $gap_half < $right} {incr x [dbu $reserved_m7_step]} {
    if {$x + $gap_half <= $left} {
      continue
    }
    if {$x - $gap_half > $start} {
      append obstructions "      RECT [lef_um $start] [lef_um $bottom] [lef_um [expr {$x - $gap_half}]] [lef_um $top_y] ;\n"
    }
    set start [expr {$x + $gap_half}]
    incr gaps
  }
  if {$start < $right} {
    append obstructions "      RECT [lef_um $start] [lef_um $bottom] [lef_um $right] [lef_um $top_y] ;\n"
  }
}
append obstructions "  END\n"

set stock [open $views/${top}_stock.lef]
set text [read $stock]
close $stock
set first [string first "\n  OBS\n" $text]
set last [string first "\nEND $top\n" $text]
if {$first < 0 || $last < $first} {
  error "views: no obstruction section found in $views/${top}_stock.lef"
}
set lef [open $views/$top.lef w]
puts $lef "# Generated by flow/views.tcl (write_abstract_lef, obstructions rewritten) from the finished block."
puts -nonewline $lef "[string range $text 0 $first]$obstructions[string range $text [expr {$last + 1}] end]"
close $lef
puts "views: $views/$top.lef written, [llength $slabs] slabs, $gaps reserved M7 gaps"
