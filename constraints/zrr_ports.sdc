# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
# Every input, clocks too, is driven by a BUFx4, the size a neighbour puts on
# a block boundary at this pitch. Every output sees 5 fF, about one BUFx4
# input and 20 um of M4/M5 wire to it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram and fakeregfile masters have a typical view only, so they get
# twice the cell derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

proc port_budget {outside pattern budget} {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs] > 0} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# The mode's file gives the budgets in ps by interface and clock.
foreach {pattern budget} $core_port_budgets {
  port_budget $core_outside $pattern $budget
}
foreach {pattern budget} $fabric_port_budgets {
  port_budget $fabric_outside $pattern $budget
}

# SCAN PORTS
# Chains 0 to 14 hold the core_clk flops and chain 15 the fabric_clk flops,
# so each chain's ports count from its own clock.
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain == 15 ? "fabric_clk" : "core_clk"}]
  set outside [at_mean_arrival $clock]
  port_budget $outside "scan_in\[$chain\]" [dict get $scan_budgets $clock]
  port_budget $outside "scan_out\[$chain\]" [dict get $scan_budgets $clock]
}

# CORE RESET
# core_rst_n is asynchronous and enters only zrr_reset_sync's first stage,
# which resolves metastability. It is bounded to one core period from the pin
# instead of a clocked budget, and has no hold check.
set reset_first_stage [get_pins -hierarchical u_reset_sync/first_stage*/D]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_first_stage
set_false_path -hold -from [get_ports core_rst_n] -to $reset_first_stage

# CLOCK CROSSINGS
# The clocks are asynchronous. Every crossing lands either on a zrr_sync first
# stage or, under a four-phase handshake, on a register that loads a held word
# only after the request has passed such a synchronizer. Synchronizer inputs
# are bounded to one period of their launching clock, which keeps the bits of
# a word within one source cycle of each other. Hold has no meaning between
# the clocks.
set sync_first_stages [get_pins -hierarchical */u_*_sync/first_stage*/D]
# Core to fabric: core reset state, configuration acknowledge, status request
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $sync_first_stages
# Fabric to core: HRESETn, configuration request, status acknowledge
set_max_delay 2500 -ignore_clock_latency -from [get_clocks fabric_clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks fabric_clk] -to $sync_first_stages
# The holding registers are named exactly, so that the patterns reach neither
# the clock tree of held_clk nor the release engine's own held registers.
set held_config [get_cells -hierarchical {u_cfg_sync/held_arcache* u_cfg_sync/held_arprot*}]
set held_status [get_cells -hierarchical {u_cfg_sync/held_counts* u_cfg_sync/held_events*}]
# Held configuration word into the core shadow. The word and the request
# leave on one fabric edge, and the shadow loads on the second core edge
# after the request synchronizer's first stage takes the request. A fabric
# period would pass a word that arrives after that load, so the word gets
# one core period, which leaves a period for skew, latency and setup.
set_max_delay 1176 -ignore_clock_latency -from $held_config -to [get_clocks core_clk]
set_false_path -hold -from $held_config -to [get_clocks core_clk]
# Held counters and events into the fabric copies
set_max_delay 1176 -ignore_clock_latency -from $held_status -to [get_clocks fabric_clk]
set_false_path -hold -from $held_status -to [get_clocks fabric_clk]
