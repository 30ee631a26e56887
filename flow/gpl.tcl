source $::env(FLOW_DIR)/common.tcl

load_stage pdn
set ::scan_enable_free 1
read_sdc $::env(SDC_FUNC)
set_parasitic_estimates
set_routing_layers -signal M2-M7 -clock M4-M7

# DFM PADDING
source $build/dfm/padded_cells.tcl

# REPAIR CELLS
# The kit's thin cells (xp, x1p) are barred as in synthesis; scan flops and
# clock gates are placed only by the scan swap and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# GLOBAL PLACEMENT
# Routability-driven, because the 256-bit buses cross the bank walls on M5
# to M7 with a quarter of M7 reserved. Timing-driven too: without it this
# stage took 2 minutes in place of 11, but after placement repair the block
# had 4% more cell area, an SLVT share of 21.8% in place of 18.1% and 2.6% of
# static IR drop in place of 2.2%.
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage gpl
