# GATE-LEVEL SCAN AND RESET SIMULATIONS
NETLIST        ?= $(FLOW_BUILD)/finish/$(TOP).v
CHAINS         ?= $(FLOW_BUILD)/stitch/chains.json
SIM_BUILD      ?= build/checks_sim
SIM_THREADS    ?= 3

# The shift runs in Icarus by default, because it is four-state and shows a
# broken link as X. Verilator (SCAN_SIMULATOR=verilator) takes about as long,
# most of it in the build, and shows an unknown only as wrong data.
SCAN_SIMULATOR ?= icarus
IVERILOG       ?= iverilog
VVP            ?= vvp
VERILATOR      ?= verilator

.PHONY: scan_shift_sim scan_shift_sim_bad_case reset_four_state reset_four_state_bad_case

# $(call sim_models_run,NETLIST,OUTPUT_DIR)
sim_models_run = $(PYTHON) checks/scan_shift/models.py --netlist $(1) --platform $(PLATFORM_DIR) \
  --vt "$(VT_LIST)" --sim-dir sim --yosys $(YOSYS) --out $(2) > $(2).log

# $(call scan_shift_run,NETLIST,CHAINS,WORK_DIR)
scan_shift_run = $(PYTHON) checks/scan_shift/scan_shift_sim.py --netlist $(1) --chains $(2) \
  --models $(3)/models/models.f --work $(3) --simulator $(SCAN_SIMULATOR) --threads $(SIM_THREADS) \
  --iverilog $(IVERILOG) --vvp $(VVP) --verilator $(VERILATOR)

# $(call reset_four_state_run,NETLIST,WORK_DIR)
reset_four_state_run = $(PYTHON) checks/reset/reset_four_state.py --netlist $(1) --models $(2)/models/models.f \
  --work $(2) --iverilog $(IVERILOG) --vvp $(VVP)

# SCAN SHIFT
scan_shift_sim: $(NETLIST) $(CHAINS)
	@mkdir -p $(SIM_BUILD)/scan_shift
	$(call sim_models_run,$(NETLIST),$(SIM_BUILD)/scan_shift/models)
	$(call scan_shift_run,$(NETLIST),$(CHAINS),$(SIM_BUILD)/scan_shift)

# The bad case is a small netlist of 16 short chains, with an inverter added
# in chain 12 and the last flop of chain 14 on fabric_clk, and a chains file
# that gives chain 3 the wrong inversion and chains 7 and 8 lengths one too
# long and one too short. Exactly those five chains must fail.
SCAN_BAD_CHAINS = 3 7 8 12 14

scan_shift_sim_bad_case:
	@mkdir -p $(SIM_BUILD)/scan_bad
	$(call sim_models_run,tests/cases/scan_bad/zrr.v,$(SIM_BUILD)/scan_bad/models)
	@if $(call scan_shift_run,tests/cases/scan_bad/zrr.v,tests/cases/scan_bad/chains.json,$(SIM_BUILD)/scan_bad) \
	  > $(SIM_BUILD)/scan_bad/result.txt; then \
	  cat $(SIM_BUILD)/scan_bad/result.txt; echo "the scan shift check passed a bad netlist"; exit 1; fi
	@cat $(SIM_BUILD)/scan_bad/result.txt
	@failed=$$(awk '$$1 ~ /^[0-9]+$$/ && $$NF == "FAIL" { printf "%s ", $$1 }' $(SIM_BUILD)/scan_bad/result.txt); \
	  if [ "$$failed" != "$(SCAN_BAD_CHAINS) " ]; then \
	  echo "chains $(SCAN_BAD_CHAINS) should fail, and $$failed did"; exit 1; fi
	@echo "scan_shift_sim_bad_case: the check failed chains $(SCAN_BAD_CHAINS) as it should"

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
