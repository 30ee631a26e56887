source $::env(FLOW_DIR)/backend.tcl
source $::env(FLOW_DIR)/clock_tree.tcl

load_stage stitch
set block [ord::get_db_block]
set ::scan_enable_free 1
read_sdc $::env(SDC_FUNC)
set_parasitic_estimates
set_routing_layers -signal M2-M7 -clock M6-M7
source $build/dfm/padded_cells.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $build/reports
file mkdir $reports

# Trunk nets are estimated on M6 and leaf nets, which the estimate treats
# as signal nets, with the signal layers' average.
set_wire_rc -clock -layer M6

# TREE SETTINGS
# Derived in flow/clock_trunks.rst from the TT tables at 30 ps input slew:
# an ICGx2 reaches 48 ps output slew at 12 fF, which leaves the rest of the
# 60 ps for the leaf wire, and a BUFx6f at 34 fF gives about the gate's
# delay at every corner.
set gate_load_limit 12.0       ;# fF on one gate's output
set leaf_load_limit 34.0       ;# fF on one leaf buffer's output
set leaf_span_limit 40.0       ;# um, half perimeter of a cluster
set wire_fF_per_um 0.18
set leaf_master [find_master BUFx6f_ASAP7_75t_L]
set macro_master [find_master BUFx4f_ASAP7_75t_L]
# At 16 the 980 sinks of core_clk fit three levels, and bottom buffers with
# up to 16 sinks spread the SS arrivals over 108 ps; at 8 they take four.
set trunk_fanout_limit 8

# The trunk is common to every register and takes SLVT for speed. The leaf
# drivers stay LVT like the clock gates, so that gated and free branches
# track each other across corners.
set trunk_masters [lmap name {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {find_master $name}]
set root_master [find_master BUFx24_ASAP7_75t_SL]
placement_grid $block [ord::microns_to_dbu 2.0]

set clock_trunk_nets {}
set trimmed {}
set summary {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "cts: clock source $port is not a port"
    }
    set root_net [$bterm getNet]
    set loads [clock_loads $root_net]
    if {[llength [dict get $loads others]] > 0} {
      set other [lindex [dict get $loads others] 0]
      error "cts: $port drives [[$other getInst] getName]/[[$other getMTerm] getName], which is neither a register, a macro nor a clock gate"
    }

    # GATE CLUSTERS
    # A gate whose registers need more than one cluster is cloned, one gate
    # per cluster with the same enables, so that every gate output is a leaf
    # net. The original keeps the first cluster.
    set trunk_sinks {}
    set gate_count [llength [dict get $loads gates]]
    set clone_count 0
    foreach gate_pin [dict get $loads gates] {
      set gate [$gate_pin getInst]
      set output_net [[$gate findITerm GCLK] getNet]
      if {$output_net eq "NULL"} {
        error "cts: clock gate [$gate getName] drives nothing"
      }
      set gated [clock_loads $output_net]
      if {[llength [dict get $gated others]] + [llength [dict get $gated gates]] + [llength [dict get $gated macros]] > 0} {
        error "cts: clock gate [$gate getName] drives more than registers"
      }
      set items [lmap iterm [dict get $gated registers] {pin_item $iterm}]
      set clusters [leaf_clusters $items $gate_load_limit $leaf_span_limit $wire_fF_per_um]
      set index 0
      foreach cluster $clusters {
        lassign [item_centre $cluster] x y
        if {$index == 0} {
          place_at $gate $x $y
          set clone $gate
        } else {
          set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_cluster$index"]
          place_at $clone $x $y
          foreach pin {CLK ENA SE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} {
              [$clone findITerm $pin] connect $net
            }
          }
          set net [new_net "${port}_gated_[incr clone_count]"]
          [$clone findITerm GCLK] connect $net
          foreach item $cluster {
            set iterm [lindex $item 3]
            $iterm disconnect
            $iterm connect $net
          }
        }
        lappend trimmed [list gate $clone [get_name $clock]]
        lappend trunk_sinks [pin_item [$clone findITerm CLK]]
        incr index
      }
    }

    # FREE REGISTER CLUSTERS
    set items [lmap iterm [dict get $loads registers] {pin_item $iterm}]
    set leaf_count 0
    if {[llength $items] > 0} {
      foreach cluster [leaf_clusters $items $leaf_load_limit $leaf_span_limit $wire_fF_per_um] {
        lassign [item_centre $cluster] x y
        incr leaf_count
        set net [new_net "${port}_leaf_$leaf_count"]
        foreach item $cluster {
          set iterm [lindex $item 3]
          $iterm disconnect
          $iterm connect $net
        }
        set buffer [odb::dbInst_create $block $leaf_master "${port}_leaf_buffer_$leaf_count"]
        place_at $buffer $x $y
        [$buffer findITerm Y] connect $net
        lappend trimmed [list leaf $buffer [get_name $clock]]
        lappend trunk_sinks [pin_item [$buffer findITerm A]]
      }
    }

    # MACRO CLOCK PINS
    # Every macro gets a leaf buffer of its own beside its clock pins, at the
    # registers' depth.
    set macro_pins [dict create]
    foreach iterm [dict get $loads macros] {
      dict lappend macro_pins [[$iterm getInst] getName] $iterm
    }
    set macro_count 0
    dict for {macro_name iterms} $macro_pins {
      incr macro_count
      set net [new_net "${port}_macro_$macro_count"]
      set points {}
      foreach iterm $iterms {
        lappend points [pin_item $iterm]
        $iterm disconnect
        $iterm connect $net
      }
      lassign [item_centre $points] x y
      set buffer [odb::dbInst_create $block $macro_master "${port}_macro_buffer_$macro_count"]
      place_at $buffer $x $y
      [$buffer findITerm Y] connect $net
      lappend trimmed [list leaf $buffer [get_name $clock]]
      lappend trunk_sinks [pin_item [$buffer findITerm A]]
    }

    # TRUNK
    # Four-way levels down to groups of at most trunk_fanout_limit sinks, a
    # root buffer at the port and the top node at the centre of the sinks.
    set levels 0
    while {[llength $trunk_sinks] > $trunk_fanout_limit * (4 ** $levels)} {
      incr levels
    }
    foreach item $trunk_sinks {
      [lindex $item 3] disconnect
    }
    set bottom_buffers {}
    set top_node [trunk_node $trunk_sinks $levels ${port}_trunk $trunk_masters]
    set root_output [new_net ${port}_root]
    lappend clock_trunk_nets $root_output $root_net
    set root [new_buffer $root_master ${port}_root_buffer $root_net $root_output {*}[bterm_point $bterm]]
    [lindex $top_node 3] connect $root_output
    foreach buffer $bottom_buffers {
      lappend trimmed [list trunk $buffer [get_name $clock]]
    }
    set line [format "cts: %s: %d gates into %d clusters, %d free register clusters, %d macros, %d trunk sinks, %d trunk levels" \
      $port $gate_count [expr {$gate_count + $clone_count}] $leaf_count $macro_count [llength $trunk_sinks] [expr {$levels + 2}]]
    puts $line
    lappend summary $line
  }
}

# LEGAL PLACEMENT
set line [format "cts: new cells placed at most %.1f um from their ideal points" [ord::dbu_to_microns $spot_shift_dbu]]
puts $line
lappend summary $line
detailed_placement
check_placement -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SKEW TRIM
# Bottom trunk buffers, leaf buffers and clock gates are resized so that the
# registers below each come nearest the clock's mean arrival at SS and FF.
# Gate clusters range from one register to the 12 fF limit, and with one
# gate master their arrivals spread over 58 ps in the tree stage's first
# trial, against 30 ps for the bulk of the registers.
set trim_candidates [dict create \
  gate [lmap name {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L} {find_master $name}] \
  trunk [lmap name {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
    BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {find_master $name}] \
  leaf [lmap name {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {find_master $name}]]
# 60 ps at TT is about 90 ps at SS for these cells.
set trim_slew_limit 85.0
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach kind {trunk leaf gate} {
    set targets [dict create]
    foreach clock [all_clocks] {
      set figures [arrival_figures [all_registers -clock [get_name $clock] -clock_pins]]
      dict set targets [get_name $clock] $figures
    }
    foreach entry $trimmed {
      lassign $entry entry_kind inst clock_name
      if {$entry_kind eq $kind} {
        lassign [dict get $targets $clock_name] late early
        trim_cell $inst [dict get $trim_candidates $kind] $late $early $trim_slew_limit
      }
    }
    dict for {clock_name figures} $targets {
      puts [format "cts: trim pass %d of the %s buffers, %s mean arrival %.1f ps late, %.1f ps early" \
        $pass $kind $clock_name {*}[lrange $figures 0 1]]
    }
  }
}
detailed_placement
source $::env(FLOW_DIR)/trunk_cells.tcl
estimate_parasitics -placement

# TREE FIGURES
# Taken before timing repair, which adds no clock cell. Slews are the SS
# figures; the TT limit is checked on the routed block.
set tree_report [open $reports/cts_tree.rpt w]
foreach line [concat $summary [tree_figures cts_tree]] {
  puts $tree_report $line
}
close $tree_report
puts [exec cat $reports/cts_tree.rpt]

# PORT BUDGETS FROM THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# TIMING REPAIR
# The cloned gates share their enable and scan enable nets, which electrical
# repair buffers. It keeps a 20% margin, because those nets reach hundreds
# of clones and their routes run longer than the placement estimate. Setup
# is repaired against SS and hold against FF. The HB delay cells, barred
# with the other thin cells, are freed for hold: they take the scan shift
# hops with far fewer cells than buffers.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 5
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TRUNK RULE
# Minimum width and 0.072 um spacing on M6 and M7 for every net from the
# port to the gates and leaf buffers. The tree above is balanced with the
# minimum-width M6 figures, so the routed trunk is the wire it was timed
# on. A wider trunk needs 0.072 um from its neighbours by the LEF's spacing
# table, which the detailed router did not apply to the rule's nets, and
# the LEF's width table lists no width between 0.032 and 0.160 um.
# The global router keeps them on the clock layers because none of them
# has a register or macro clock pin.
create_ndr -name clock_trunk -width {M6:M7 0.032} -spacing {M6:M7 0.072}
foreach net $clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $clock_trunk_nets] clock trunk nets under clock_trunk"

# REPORTS
report_corners cts
foreach scene {ss ff} {
  report_clock_skew -setup -scenes $scene > $reports/cts_skew_$scene.rpt
  report_clock_latency -scenes $scene > $reports/cts_latency_$scene.rpt
  puts [exec cat $reports/cts_skew_$scene.rpt]
}

save_stage cts
