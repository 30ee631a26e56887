# GATE-LEVEL SCAN AND RESET SIMULATIONS
NETLIST        ?= $(FLOW_BUILD)/port_eco/$(TOP).v
CHAINS         ?= $(FLOW_BUILD)/stitch/chains.json
SCAN_ORDER     ?= $(FLOW_BUILD)/views/$(TOP).scandef
SIM_BUILD      ?= build/checks_sim
SIM_THREADS    ?= 3

# The shift runs in Icarus by default, because it is four-state and shows a
# broken link as X. Verilator (SCAN_SIMULATOR=verilator) takes about as long,
# most of it in the build, and shows an unknown only as wrong data.
SCAN_SIMULATOR ?= icarus
IVERILOG       ?= iverilog
VVP            ?= vvp
VERILATOR      ?= verilator

.PHONY: scan_shift_sim scan_shift_sim_bad_case scan_order_bad_case reset_four_state reset_four_state_bad_case

# $(call sim_models_run,NETLIST,OUTPUT_DIR)
sim_models_run = $(PYTHON) checks/scan_shift/models.py --netlist $(1) --platform $(PLATFORM_DIR) \
  --vt "$(VT_LIST)" --sim-dir sim --yosys $(YOSYS) --out $(2) > $(2).log

# $(call scan_shift_run,NETLIST,CHAINS,CHAIN_FILE,WORK_DIR)
scan_shift_run = $(PYTHON) checks/scan_shift/scan_shift_sim.py --netlist $(1) --chains $(2) --order $(3) \
  --models $(4)/models/models.f --work $(4) --simulator $(SCAN_SIMULATOR) --threads $(SIM_THREADS) \
  --iverilog $(IVERILOG) --vvp $(VVP) --verilator $(VERILATOR)

# $(call reset_four_state_run,NETLIST,WORK_DIR)
reset_four_state_run = $(PYTHON) checks/reset/reset_four_state.py --netlist $(1) --models $(2)/models/models.f \
  --work $(2) --iverilog $(IVERILOG) --vvp $(VVP)

# SCAN SHIFT
# The chains are shifted and probed in the order of the handed-off chain file.
scan_shift_sim: $(NETLIST) $(CHAINS) $(SCAN_ORDER)
	@mkdir -p $(SIM_BUILD)/scan_shift
	$(call sim_models_run,$(NETLIST),$(SIM_BUILD)/scan_shift/models)
	$(call scan_shift_run,$(NETLIST),$(CHAINS),$(SCAN_ORDER),$(SIM_BUILD)/scan_shift)

# $(call scan_bad_run,CASE_NAME,CHAINS,CHAIN_FILE,FAILING_CHAINS)
define scan_bad_run
	@mkdir -p $(SIM_BUILD)/$(1)
	$(call sim_models_run,tests/cases/scan_bad/zrr.v,$(SIM_BUILD)/$(1)/models)
	@if $(call scan_shift_run,tests/cases/scan_bad/zrr.v,$(2),$(3),$(SIM_BUILD)/$(1)) \
	  > $(SIM_BUILD)/$(1)/result.txt; then \
	  cat $(SIM_BUILD)/$(1)/result.txt; echo "the scan shift check passed a bad case"; exit 1; fi
	@cat $(SIM_BUILD)/$(1)/result.txt
	@failed=$$(awk '$$1 ~ /^[0-9]+$$/ && $$NF == "FAIL" { printf "%s ", $$1 }' $(SIM_BUILD)/$(1)/result.txt); \
	  if [ "$$failed" != "$(4) " ]; then \
	  echo "chains $(4) should fail, and $$failed did"; exit 1; fi
endef

# The bad case is a small netlist of 16 short chains, with an inverter added
# in chain 12 and the last flop of chain 14 on fabric_clk, and a chains file
# that gives chain 3 the wrong inversion and chains 7 and 8 lengths one too
# long and one too short. Its chain file gives the netlist's own order.
# Exactly those five chains must fail.
SCAN_BAD_CHAINS = 3 7 8 12 14

scan_shift_sim_bad_case:
	$(call scan_bad_run,scan_bad,tests/cases/scan_bad/chains.json,tests/cases/scan_bad/zrr.scandef,$(SCAN_BAD_CHAINS))
	@echo "scan_shift_sim_bad_case: the check failed chains $(SCAN_BAD_CHAINS) as it should"

# The same netlist with a chains file that matches it, and a chain file that
# swaps two flops of chain 1 and leaves the last flop of chain 10 out. Chain 1
# shifts end to end, so only the flop probes can fail it.
SCAN_ORDER_BAD_CHAINS = 1 10 12 14

scan_order_bad_case:
	$(call scan_bad_run,scan_order_bad,tests/cases/scan_order_bad/chains.json,tests/cases/scan_order_bad/zrr.scandef,$(SCAN_ORDER_BAD_CHAINS))
	@grep -q "^scan_shift_sim: chain 1 fails on flop positions$$" $(SIM_BUILD)/scan_order_bad/result.txt \
	  || { echo "chain 1 should fail on its flop positions alone"; exit 1; }
	@echo "scan_order_bad_case: the check failed chains $(SCAN_ORDER_BAD_CHAINS) as it should, chain 1 on flop positions"

# FOUR-STATE RESET
reset_four_state: $(NETLIST)
	@mkdir -p $(SIM_BUILD)/reset
	$(call sim_models_run,$(NETLIST),$(SIM_BUILD)/reset/models)
	$(call reset_four_state_run,$(NETLIST),$(SIM_BUILD)/reset)

# The bad case is a small netlist whose miss_valid comes from a flop that no
# reset reaches. It alone must fail.
RESET_BAD_OUTPUTS = miss_valid

reset_four_state_bad_case:
	@mkdir -p $(SIM_BUILD)/reset_bad
	$(call sim_models_run,tests/cases/reset_bad/zrr.v,$(SIM_BUILD)/reset_bad/models)
	@if $(call reset_four_state_run,tests/cases/reset_bad/zrr.v,$(SIM_BUILD)/reset_bad) \
	  > $(SIM_BUILD)/reset_bad/result.txt; then \
	  cat $(SIM_BUILD)/reset_bad/result.txt; echo "the reset check passed a bad netlist"; exit 1; fi
	@cat $(SIM_BUILD)/reset_bad/result.txt
	@failed=$$(awk '$$2 ~ /_clk$$/ && $$NF == "FAIL" { printf "%s ", $$1 }' $(SIM_BUILD)/reset_bad/result.txt); \
	  if [ "$$failed" != "$(RESET_BAD_OUTPUTS) " ]; then \
	  echo "$(RESET_BAD_OUTPUTS) should fail, and $$failed did"; exit 1; fi
	@echo "reset_four_state_bad_case: the check failed $(RESET_BAD_OUTPUTS) as it should"
