suppress_msg 1212

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set view $::env(TOP_TIMING_VIEW)
set check [expr {$view eq "edges" ? "setup" : $::env(TOP_TIMING_CHECK)}]
set ports_file $::env(TOP_TIMING_PORTS)
if {$check ni {setup hold} || $view ni {model flat edges}} {
  error "top timing: TOP_TIMING_CHECK is $check and TOP_TIMING_VIEW $view"
}
set side [expr {$check eq "setup" ? "max" : "min"}]

# PORT LIST
set handle [open $ports_file]
set lines [split [read $handle] "\n"]
close $handle
set ports {}
set clocks {}
foreach line $lines {
  if {[regexp {^top (\S+) (\S+) \S+ (\S+)$} $line -> top instance driver_pin]} {
    continue
  }
  if {[regexp {^pin \S+ \S+ \S+$} $line]} {
    continue
  }
  if {[regexp {^clock (\S+) ([0-9.]+) (\S+) (\S+)$} $line -> name period source reference]} {
    dict set clocks $name [list $period $source $reference]
    continue
  }
  if {[regexp {^port (\d+) (input|output) (\w+) (\S+) (-?[0-9.]+) (-?[0-9.]+) ([0-9.]+) (\S+)$} $line -> index \
         direction group clock max min load name]} {
    dict set ports $index [list $direction $group $clock [expr {$side eq "max" ? $max : $min}] $load $name]
    continue
  }
  if {$line ne "" && ![string match "#*" $line]} {
    error "top timing: $ports_file line unreadable: $line"
  }
}
if {![info exists top] || [dict size $ports] == 0 || [dict size $clocks] == 0} {
  error "top timing: $ports_file lacks its top, clocks or ports"
}

# LIBRARIES OF ONE CORNER
# The kit's libraries are read as flow/views_session.tcl reads them. The
# models are read as a top reads them, the late one for max paths and the
# early one for min paths.
set corner_tags {ss SS tt TT ff FF}
set tag [dict get $corner_tags $corner]
foreach vt $::env(VT_LIST) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
    if {[llength $libs] == 0} {
      error "top timing: no $group $vt library at $tag"
    }
    foreach lib $libs {
      read_liberty $lib
    }
  }
}

# DATA EDGES AT THE INPUT PINS
# The models take the data edge at each input pin, which the port net's own
# wire then slows on its way to the first cells. The block alone, with no
# driving cell on its inputs, gives that slew at every load of each input,
# for each edge of the comparison. The top's flat sessions set these slews
# on the same pins.
if {$view eq "edges"} {
  foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $::env(TOP_TIMING_NETLIST)
  link_design $::env(TOP)
  read_spef $::env(TOP_TIMING_SPEF)

  set names {}
  dict for {index port} $ports {
    if {[lindex $port 0] eq "input"} {
      dict set names [lindex $port 5] 1
    }
  }
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {[dict exists $names [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  if {[llength $inputs] != [dict size $names]} {
    error "top timing: [llength $inputs] of the [dict size $names] listed inputs found in $::env(TOP)"
  }

  set handle [open $::env(TOP_TIMING_EDGES) w]
  puts $handle "# edge at the pin, port, load, slew at the load in ps: max rise, max fall, min rise, min fall"
  set count 0
  foreach transition $::env(TOP_TIMING_DATA_TRANSITIONS) {
    set_input_transition $transition $inputs
    foreach port $inputs {
      set loads [[sta::get_port_pin $port] connected_pin_iterator]
      while {[$loads has_next]} {
        set load [$loads next]
        if {[$load is_leaf] && [$load is_load]} {
          set slews [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            format %.3f [get_property $load $property]}]
          puts $handle "edge $transition [get_full_name $port] [get_full_name $load] [join $slews]"
          incr count
        }
      }
      $loads finish
    }
  }
  close $handle
  puts "top timing: load slews at $corner for edges of $::env(TOP_TIMING_DATA_TRANSITIONS) ps at\
    [llength $inputs] inputs, $count figures in $::env(TOP_TIMING_EDGES)"
  exit
}

if {$view eq "model"} {
  read_liberty -max $::env(TOP_TIMING_LATE)
  read_liberty -min $::env(TOP_TIMING_EARLY)
} else {
  foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $::env(TOP_TIMING_NETLIST)
}
read_verilog [file join [file dirname $ports_file] top.v]
link_design $top
if {$view eq "flat"} {
  read_spef -path $instance $::env(TOP_TIMING_SPEF)
  read_spef $::env(TOP_TIMING_PORT_SPEF)
}

# PORT NET ANNOTATION
# read_spef -path leaves the block's port nets bare, because each is a net of
# the top. The port nets are read again as top nets, and the session stops
# if any driver with a load in the block still has no parasitics or only
# part of them.
if {$view eq "flat"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  set section ""
  set unannotated {}
  set partial {}
  foreach line $annotation {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      lappend unannotated $name
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      lappend partial $name
    }
  }
  if {$section ne "partial"} {
    error "top timing: report_parasitic_annotation unreadable"
  }
  if {[llength $partial] > 0} {
    error "top timing: parasitics incomplete at [join [lrange $partial 0 4] {, }]"
  }
  foreach name $unannotated {
    set pin [expr {[string first / $name] < 0 ? [sta::get_port_pin [get_ports $name]] : [get_pins $name]}]
    set loads [$pin connected_pin_iterator]
    while {[$loads has_next]} {
      set load [$loads next]
      if {[$load is_leaf] && [$load is_load] && [string match $instance/* [get_full_name $load]]} {
        error "top timing: $name drives [get_full_name $load] with no parasitics"
      }
    }
    $loads finish
  }
  puts "top timing: flat parasitics on every net with a load in $instance,\
    [llength $unannotated] drivers without a load there and without parasitics"
}

# CLOCKS
# The block's clocks are propagated from a top port on the block's clock pin,
# with no driving cell, and TOP_TIMING_CLOCK_TRANSITION sets the edge at the
# pin, the same in both timings. Each clock has an ideal neighbour of the
# same period for the registers outside, and the two pairs are asynchronous,
# as the block's clocks are.
set clock_transition [expr {[info exists ::env(TOP_TIMING_CLOCK_TRANSITION)] ? $::env(TOP_TIMING_CLOCK_TRANSITION) : 0}]
set groups {}
dict for {name clock} $clocks {
  lassign $clock period source reference
  create_clock -name $name -period $period [get_ports $source]
  set_propagated_clock [get_clocks $name]
  set_input_transition $clock_transition [get_ports $source]
  create_clock -name ${name}_neighbour -period $period [get_ports ${name}_neighbour]
  lappend groups -group [list $name ${name}_neighbour]
}
set_clock_groups -asynchronous {*}$groups
set_case_analysis 0 [get_ports top_scan_mode]

# MEAN CLOCK ARRIVAL
# The port budgets count from the block's mean clock arrival, which the
# integration SDC puts at one register's clock pin. Flat timing with ideal
# edges reads it there and writes it for the model's session, which cannot
# see the pin. The sessions at slower edges take it over too, so that the
# registers outside stay where they were in both timings.
proc pin_arrival {pin side} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

set arrivals_file $::env(TOP_TIMING_ARRIVALS)
if {$view eq "flat" && $clock_transition == 0 && !([info exists ::env(TOP_TIMING_DATA_TRANSITION)]
    && $::env(TOP_TIMING_DATA_TRANSITION) != 0)} {
  worst_slack -$side
  set arrivals {}
  dict for {name clock} $clocks {
    set reference $instance/[lindex $clock 2]
    set arrival [pin_arrival [get_pins $reference] $side]
    if {$arrival eq ""} {
      error "top timing: no $name arrival at $reference"
    }
    dict set arrivals $name $arrival
  }
  set handle [open $arrivals_file w]
  dict for {name arrival} $arrivals {
    puts $handle "$name $arrival"
  }
  close $handle
} else {
  set handle [open $arrivals_file]
  set arrivals [string trim [read $handle]]
  close $handle
  if {[dict keys $arrivals] ne [dict keys $clocks]} {
    error "top timing: $arrivals_file gives arrivals of [dict keys $arrivals], not of [dict keys $clocks]"
  }
}
puts "top timing: $view $check at $corner, $clock_transition ps clock edge at the clock pins, mean clock arrival [dict map {name arrival} $arrivals {
  format %.2f $arrival}]"

# PORT REGISTERS
# An input register launches at the mean arrival plus the port's delay and an
# output register captures at the mean arrival less it. Their own clock to
# output, setup and hold are set to 0, so that the block sees exactly the
# SDC's delays, with the SDC's driving cell and load.
dict for {index port} $ports {
  lassign $port direction group clock delay load name
  set arrival [dict get $arrivals $clock]
  if {$direction eq "input"} {
    set_clock_latency [expr {$arrival + $delay}] [get_pins launch_$index/CLK]
    set_assigned_delay -cell -from [get_pins launch_$index/CLK] -to [get_pins launch_$index/QN] 0
  } else {
    set_clock_latency [expr {$arrival - $delay}] [get_pins capture_$index/CLK]
    set_assigned_check -setup -from [get_pins capture_$index/CLK] -to [get_pins capture_$index/D] 0
    set_assigned_check -hold -from [get_pins capture_$index/CLK] -to [get_pins capture_$index/D] 0
    set_load $load [get_nets port_$index]
  }
}

# DATA EDGE AT THE INPUT PINS
# The drivers keep their delay, but the edge that they deliver is replaced by
# the edge of TOP_TIMING_DATA_TRANSITION: through the model on the model's
# pin, flat on each first cell as the port net's wire shapes it.
set data_transition [expr {[info exists ::env(TOP_TIMING_DATA_TRANSITION)] ? $::env(TOP_TIMING_DATA_TRANSITION) : 0}]
if {$view eq "flat"} {
  set edges {}
  set handle [open $::env(TOP_TIMING_EDGES)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^edge (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> transition name load \
           max_rise max_fall min_rise min_fall]} {
      if {$transition == $data_transition} {
        dict set edges $name $load [dict create max [list $max_rise $max_fall] min [list $min_rise $min_fall]]
      }
    } elseif {$line ne "" && ![string match "#*" $line]} {
      error "top timing: $::env(TOP_TIMING_EDGES) line unreadable: $line"
    }
  }
  close $handle
  if {[dict size $edges] == 0} {
    error "top timing: no load slews for a $data_transition ps edge in $::env(TOP_TIMING_EDGES)"
  }
}
set edge_pins 0
dict for {index port} $ports {
  lassign $port direction group clock delay load name
  if {$direction ne "input"} {
    continue
  }
  set found 0
  set loads [[get_pins drive_$index/$driver_pin] connected_pin_iterator]
  while {[$loads has_next]} {
    set pin [$loads next]
    set full_name [get_full_name $pin]
    if {![$pin is_leaf] || ![$pin is_load] || ![string match $instance/* $full_name]} {
      continue
    }
    if {$view eq "model"} {
      set_assigned_transition $data_transition $pin
    } else {
      set inside [string range $full_name [string length $instance/] end]
      if {![dict exists $edges $name $inside]} {
        error "top timing: no load slew for $full_name on $name"
      }
      lassign [dict get $edges $name $inside $side] rise fall
      set_assigned_transition -rise -$side $rise $pin
      set_assigned_transition -fall -$side $fall $pin
    }
    incr found
  }
  $loads finish
  if {$view eq "model"} {
    set expected 1
  } else {
    set expected [expr {[dict exists $edges $name] ? [dict size [dict get $edges $name]] : 0}]
  }
  if {$found != $expected} {
    error "top timing: $name has $found loads in $instance, $expected expected"
  }
  incr edge_pins $found
}
puts "top timing: $data_transition ps data edge at the input pins, set on $edge_pins pins"

# SLACK BY PORT
# An input's slack is at the driving cell's output, an output's at the
# capture register's data pin, each the worst over every path through it.
set slacks_file $::env(TOP_TIMING_SLACKS)
set handle [open $slacks_file w]
puts $handle "session $corner $check $view $clock_transition $data_transition"
set timed 0
dict for {index port} $ports {
  lassign $port direction group clock delay load name
  set pin [expr {$direction eq "input" ? "drive_$index/$driver_pin" : "capture_$index/D"}]
  set slack [get_property [get_pins $pin] slack_$side]
  if {$slack eq "INF" || abs($slack) > 1e20} {
    puts $handle "slack $name untimed"
  } else {
    puts $handle "slack $name [format %.3f $slack]"
    incr timed
  }
}
close $handle
puts "top timing: $timed of [dict size $ports] ports timed, slacks in $slacks_file"
