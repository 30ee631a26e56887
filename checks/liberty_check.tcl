set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set database $::env(VIEWS_DB)
set figures_file $::env(LIBERTY_FIGURES)

# BLOCK AS THE MODEL SEES IT
# write_timing_model sets the port delays and derates aside, the model is
# written without the SDC's drivers and output loads, and it carries no clock
# uncertainty, so all of these are held back here too. Each arc's figure then
# follows from the block's slack at its port.
set held_commands {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate set_clock_uncertainty}
source $::env(FLOW_DIR)/views_session.tcl
file mkdir [file dirname $figures_file]
set out [open $figures_file w]
puts $out "# block figures at $corner for $database, in ps"

set clocks {}
foreach clock [all_clocks] {
  dict set clocks [get_name $clock] [get_property $clock period]
}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [get_ports -filter "direction == output" *]
foreach port [get_ports *] {
  puts $out "port [get_full_name $port] [get_property $port direction]"
}
foreach name $clock_ports {
  puts $out "clock_port $name"
}
puts "liberty check: $corner, [llength $inputs] inputs, [llength $outputs] outputs, clocks [dict keys $clocks]"

proc figure {value scale} {
  if {$value eq "INF" || abs($value) > 1e20} {
    return ""
  }
  return [format %.3f [expr {$scale * $value}]]
}

# PORT FIGURES BY CLOCK
# write_timing_model launches every input from no clock, so the SDC's
# exceptions from a clock do not reach the port paths. Here each clock in
# turn gets a virtual twin of the same period that launches the inputs and
# captures the outputs at 0, with paths to and from the other clocks false.
# With no uncertainty the setup arc of an input is the period less its setup
# slack and its hold arc is its hold slack negated. The clock-to-output delay
# is the period less the output's setup slack (latest) and its hold slack
# (earliest), at each load, and the output's transition is its slowest and
# fastest slew there. Every figure is taken at each edge of the models' grid,
# the clock ports at one transition and the data inputs at another.
set clock_transitions $::env(MODEL_CLOCK_TRANSITIONS)
set data_transitions $::env(MODEL_DATA_TRANSITIONS)
set data_ideal [lindex $data_transitions 0]
set clock_pins [get_ports $clock_ports]
puts $out "edges clock [join $clock_transitions ,] data [join $data_transitions ,]"
set loads {5 11.52 23.04}
set asynchronous [lmap port $asynchronous_inputs {get_full_name $port}]
puts $out "asynchronous_inputs [llength $asynchronous] [join $asynchronous ,]"
set unread {}
foreach port $inputs {
  if {[get_full_name $port] ni $asynchronous && [llength [get_fanout -from $port -endpoints_only -flat]] == 0} {
    lappend unread [get_full_name $port]
  }
}
set undriven {}
foreach port $outputs {
  if {[llength [get_fanin -to $port -startpoints_only -flat]] == 0} {
    lappend undriven [get_full_name $port]
  }
}
puts $out "unread_inputs [llength $unread] [join $unread ,]"
puts $out "constant_outputs [llength $undriven] [join $undriven ,]"
dict for {clock period} $clocks {
  set others [get_clocks [lsearch -all -inline -not -exact [dict keys $clocks] $clock]]
  create_clock -name model_$clock -period $period
  set_input_delay 0 -clock model_$clock $inputs
  set_output_delay 0 -clock model_$clock $outputs
  set_false_path -from [get_clocks model_$clock] -to $others
  set_false_path -from $others -to [get_clocks model_$clock]

  foreach clock_transition $clock_transitions {
    set_input_transition $clock_transition $clock_pins
    foreach data_transition $data_transitions {
      set_input_transition $data_transition $inputs
      foreach port $inputs {
        set name [get_full_name $port]
        if {$name in $unread || $name in $asynchronous} {
          continue
        }
        foreach rf {rise fall} {
          set setup [get_property $port slack_max_$rf]
          set hold [get_property $port slack_min_$rf]
          if {[figure $setup 1] ne ""} {
            puts $out "setup $name $clock $rf $clock_transition $data_transition [figure [expr {$period - $setup}] 1]"
          }
          if {[figure $hold 1] ne ""} {
            puts $out "hold $name $clock $rf $clock_transition $data_transition [figure $hold -1]"
          }
        }
      }
    }
    set_input_transition $data_ideal $inputs

    foreach load $loads {
      set_load $load $outputs
      foreach port $outputs {
        set name [get_full_name $port]
        if {$name in $undriven} {
          continue
        }
        foreach rf {rise fall} {
          set latest [get_property $port slack_max_$rf]
          set earliest [get_property $port slack_min_$rf]
          if {[figure $latest 1] ne ""} {
            puts $out "clock_to_output $name $clock $rf $clock_transition $load [figure [expr {$period - $latest}] 1]\
              [figure $earliest 1]"
            puts $out "transition $name $clock $rf $clock_transition $load [figure [get_property $port slew_max_$rf] 1]\
              [figure [get_property $port slew_min_$rf] 1]"
          }
        }
      }
    }
    set_load 0 $outputs
  }

  unset_input_delay -clock model_$clock $inputs
  unset_output_delay -clock model_$clock $outputs
}

# CLOCK INSERTION
# Earliest and latest arrival at the register clock pins at each clock edge,
# from the report of the clock network.
foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition $clock_pins
  dict for {clock period} $clocks {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 3
    set report [sta::redirect_string_end]
    set rf ""
    set found 0
    foreach line [split $report "\n"] {
      if {[regexp {^(rise|fall) -> (rise|fall)} $line -> rf]} {
        continue
      }
      if {$rf ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> earliest latest]} {
        puts $out "insertion $clock $rf $clock_transition $earliest $latest"
        set rf ""
        incr found
      }
    }
    if {$found != 2} {
      error "liberty check: no rise and fall latency for $clock at a $clock_transition ps edge in\n$report"
    }
  }
}
set_input_transition 0 $clock_pins

# ASYNCHRONOUS CHECKS
# Recovery and removal come from cells with asynchronous set or reset pins.
set masters {}
foreach inst [get_cells *] {
  dict incr masters [get_property $inst ref_name]
}
set async_cells 0
dict for {master count} $masters {
  set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$lib_cell eq ""} {
    continue
  }
  foreach arc_set [$lib_cell timing_arc_sets] {
    if {[$arc_set role] in {recovery removal}} {
      incr async_cells $count
      break
    }
  }
}
puts $out "async_cells $async_cells"
close $out
puts "liberty check: block figures in $figures_file"
