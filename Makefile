SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# ONE MAKE A BUILD FOLDER
# Two makes on one build folder run the same stages side by side, and the
# one that fails deletes the other's stamps. Each make therefore runs under
# a lock on the folder, held for the whole run, and a second make stops at
# once. The make inside the lock gets FLOW_LOCK_HELD, and so do its own.
FLOW_BUILD ?= build/flow
FLOW_LOCK  ?= $(dir $(FLOW_BUILD)).make.lock
ifndef FLOW_LOCK_HELD
LOCKED_GOALS := $(or $(MAKECMDGOALS),all)
.PHONY: $(LOCKED_GOALS)
$(firstword $(LOCKED_GOALS)):
	@mkdir -p $(dir $(FLOW_LOCK))
	@status=0; flock -n -E 75 $(FLOW_LOCK) $(MAKE) --no-print-directory FLOW_LOCK_HELD=1 $(MAKECMDGOALS) || status=$$?; \
	  if [ $$status -eq 75 ]; then \
	    echo "make: another make holds $(FLOW_LOCK) on this build folder; it must end first"; exit 2; fi; \
	  exit $$status
$(wordlist 2,$(words $(LOCKED_GOALS)),$(LOCKED_GOALS)):
	@:
else

# DESIGN
TOP          ?= zrr
LOOKUP_PIPES ?= 1
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))

# KIT AND TOOLS
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
OPENROAD     ?= openroad
YOSYS        ?= yosys
PYTHON       ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_THREADS ?= 10

# FLOW SETTINGS
VT_LIST             ?= LVT RVT SLVT
MACROS              ?= fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_64x64
CLOCK_PERIOD_PS     ?= 1176
DONT_USE_CELLS      ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ABC_DRIVER_CELL     ?= BUFx2_ASAP7_75t_L
ABC_LOAD_FF         ?= 3.898
TIEHI_CELL_AND_PORT ?= TIEHIx1_ASAP7_75t_L H
TIELO_CELL_AND_PORT ?= TIELOx1_ASAP7_75t_L L
MIN_BUF_CELL_AND_PORTS ?= BUFx2_ASAP7_75t_L A Y
CORE_UTILIZATION    ?= 0.52
PLACE_DENSITY_MARGIN ?= 0.10
SDC_FUNC            ?= constraints/zrr_func.sdc
SDC_SHIFT           ?= constraints/zrr_shift.sdc

export TOP LOOKUP_PIPES RTL_FILES PLATFORM_DIR FLOW_THREADS FLOW_BUILD VT_LIST MACROS \
  CLOCK_PERIOD_PS DONT_USE_CELLS ABC_DRIVER_CELL ABC_LOAD_FF TIEHI_CELL_AND_PORT \
  TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS CORE_UTILIZATION PLACE_DENSITY_MARGIN SDC_FUNC SDC_SHIFT
export FLOW_DIR := $(CURDIR)/flow
export TMPDIR ?= /tmp

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit
OPENROAD_PYTHON = $(OPENROAD) -python -no_init -no_splash -exit

DFM       = $(FLOW_BUILD)/dfm
SYNTH     = $(FLOW_BUILD)/synth
SCAN      = $(FLOW_BUILD)/scan
FLOORPLAN = $(FLOW_BUILD)/floorplan
PDN       = $(FLOW_BUILD)/pdn
GPL       = $(FLOW_BUILD)/gpl
PLACE     = $(FLOW_BUILD)/place
REPORTS   = $(FLOW_BUILD)/reports

.PHONY: all dfm synth scan floorplan pdn gpl place floorplan_check floorplan_check_bad_case clean_flow FORCE
all: place

# CONTENT STAMPS
# A stage reruns when the hash of its inputs and settings changes, never for
# a newer date alone: the stamp is rewritten only when its content differs.
# $(call stamp,FILE,INPUTS,SETTINGS)
define stamp
	@mkdir -p $(dir $(1))
	@{ md5sum $(2) | cut -d' ' -f1; echo '$(3)'; } | md5sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

KIT_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/openRoad/make_tracks.tcl
COMMON    = flow/common.tcl
PLACE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(subst VT,,$(VT_LIST)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/zrr_ports.sdc

# DFM RULES FROM THE KIT
dfm: $(DFM)/padded_cells.tcl
$(DFM)/inputs.md5: FORCE
	$(call stamp,$@,flow/dfm.py $(KIT_FILES),$(VT_LIST))
$(DFM)/padded_cells.tcl $(DFM)/reserved_m7.tcl &: $(DFM)/inputs.md5
	$(PYTHON) flow/dfm.py --platform $(PLATFORM_DIR) --vt "$(VT_LIST)" --out $(DFM)

# SYNTHESIS
synth: $(SYNTH)/$(TOP).v
$(SYNTH)/inputs.md5: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(call stamp,$@,$(RTL_FILES) flow/synth.tcl flow/abc_speed.script,$(LOOKUP_PIPES) $(VT_LIST) $(CLOCK_PERIOD_PS) $(DONT_USE_CELLS) $(ABC_DRIVER_CELL) $(ABC_LOAD_FF))
$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.md5
	@mkdir -p $(SYNTH)
	SYNTH_DIR=$(SYNTH) $(YOSYS) -q -l $(SYNTH)/synth.log -c flow/synth.tcl
	$(PYTHON) flow/synth_summary.py $(SYNTH)/stat.json $(SYNTH)/check.rpt > $(SYNTH)/summary.txt
	@cat $(SYNTH)/summary.txt

# SCAN FLOP SWAP
scan: $(SCAN)/$(TOP).odb
$(SCAN)/inputs.md5: $(SYNTH)/$(TOP).v FORCE
	$(call stamp,$@,$< flow/scan.tcl $(COMMON),)
$(SCAN)/$(TOP).odb: $(SCAN)/inputs.md5
	@mkdir -p $(SCAN)
	$(OPENROAD_RUN) -log $(SCAN)/scan.log flow/scan.tcl

# FLOORPLAN, MACROS, PINS, TAPS, RESERVED TRACKS
floorplan: $(FLOORPLAN)/$(TOP).odb
$(FLOORPLAN)/inputs.md5: $(SCAN)/$(TOP).odb $(DFM)/padded_cells.tcl FORCE
	$(call stamp,$@,$(SCAN)/$(TOP).odb $(DFM)/reserved_m7.tcl flow/floorplan.tcl $(COMMON),$(CORE_UTILIZATION))
$(FLOORPLAN)/$(TOP).odb: $(FLOORPLAN)/inputs.md5
	@mkdir -p $(FLOORPLAN)
	$(OPENROAD_RUN) -log $(FLOORPLAN)/floorplan.log flow/floorplan.tcl

# POWER GRID
pdn: $(PDN)/$(TOP).odb
$(PDN)/inputs.md5: $(FLOORPLAN)/$(TOP).odb FORCE
	$(call stamp,$@,$< flow/pdn.tcl $(COMMON),)
$(PDN)/$(TOP).odb: $(PDN)/inputs.md5
	@mkdir -p $(PDN)
	$(OPENROAD_RUN) -log $(PDN)/pdn.log flow/pdn.tcl

# GLOBAL PLACEMENT
gpl: $(GPL)/$(TOP).odb
$(GPL)/inputs.md5: $(PDN)/$(TOP).odb FORCE
	$(call stamp,$@,$< $(DFM)/padded_cells.tcl $(SDC_FILES) flow/gpl.tcl $(COMMON),$(PLACE_DENSITY_MARGIN))
$(GPL)/$(TOP).odb: $(GPL)/inputs.md5
	@mkdir -p $(GPL)
	$(OPENROAD_RUN) -log $(GPL)/gpl.log flow/gpl.tcl

# PLACEMENT REPAIR AND DETAILED PLACEMENT
place: $(PLACE)/$(TOP).odb
$(PLACE)/inputs.md5: $(GPL)/$(TOP).odb FORCE
	$(call stamp,$@,$< $(DFM)/padded_cells.tcl $(SDC_FILES) flow/place.tcl flow/congestion_map.tcl flow/pictures.py $(COMMON),)
$(PLACE)/$(TOP).odb: $(PLACE)/inputs.md5
	@mkdir -p $(PLACE) $(REPORTS)
	$(OPENROAD_RUN) -log $(PLACE)/place.log flow/place.tcl
	$(KLAYOUT_PYTHON) flow/pictures.py --def $(REPORTS)/place.def --congestion $(REPORTS)/place_congestion.csv \
	  --out $(REPORTS) --lef $(PLACE_LEFS)
	rm -f $(REPORTS)/place.def

# FLOORPLAN AND SCAN CHECK
FLOORPLAN_CHECK_DB ?= $(GPL)/$(TOP).odb
floorplan_check: $(FLOORPLAN_CHECK_DB)
	$(OPENROAD_PYTHON) checks/floorplan_check.py --db $(FLOORPLAN_CHECK_DB) \
	  --settings flow/floorplan_targets.json $(FLOORPLAN_CHECK_FLAGS)

# The check must fail on each of these deliberately broken floorplans.
floorplan_check_bad_case:
	@for case in tests/cases/floorplan_bad/*.def; do \
	  if $(OPENROAD_PYTHON) checks/floorplan_check.py --def $$case \
	    --settings flow/floorplan_targets.json; then echo "$$case passed the check"; exit 1; fi; \
	done

clean_flow:
	rm -rf $(SYNTH) $(SCAN) $(FLOORPLAN) $(PDN) $(GPL) $(PLACE) $(REPORTS) $(DFM)

include flow/backend.mk
include flow/port_eco.mk
include flow/views.mk
include checks/sim.mk
include checks/phys.mk
include checks/lanes.mk
include model/murphi/Makefile

# SIGN-OFF
# From a clean checkout: every stage to GDS and the hand-off views, the
# sign-off command on the whole block, and the project's own checks with
# their bad cases. Each step runs even after a failure, and the target fails
# at the end if any step did. The run's figures are written to the runs
# table of sign-off figures, to be committed with the record of the run.
SIGNOFF_OUT ?= build/signoff/zrr
SIGNOFF_FLAGS ?= --record
OWN_CHECKS = floorplan_check_final scan_shift_sim reset_four_state clock_tree_check dfm_rules block_figures \
  liberty_check top_timing_compare base_layers_check bench_lanes
# The marker stage's own bad case (make marker_eco_bad_case) routes a block
# again and needs about 40 minutes and 19 GB, so it runs on its own.
OWN_BAD_CASES = floorplan_check_bad_case stream_check_bad_case scan_shift_sim_bad_case scan_order_bad_case \
  reset_four_state_bad_case clock_tree_check_bad_case dfm_rules_bad_case block_figures_bad_case \
  views_lef_check_bad_case liberty_check_bad_case top_timing_compare_bad_case base_layers_check_bad_case \
  marker_recheck_bad_case port_nets_bad_case bench_lanes_bad_case

.PHONY: signoff own_checks own_bad_cases floorplan_check_final
signoff:
	@status=0; \
	$(MAKE) gds views || status=1; \
	$(MAKE) dfm_rules || status=1; \
	$(MAKE) $(FLOW_BUILD)/views/dfm_rules.rpt || status=1; \
	signoff run signoff/zrr.toml -j $(FLOW_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own_checks || status=1; \
	$(MAKE) -k own_bad_cases || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: some steps failed"; fi; \
	exit $$status

own_checks: $(OWN_CHECKS)

# The floorplan and scan targets again, on the repaired block.
floorplan_check_final:
	$(MAKE) floorplan_check FLOORPLAN_CHECK_DB=$(PORT_ECO)/$(TOP).odb FLOORPLAN_CHECK_FLAGS=--finished
own_bad_cases: $(OWN_BAD_CASES)

endif
