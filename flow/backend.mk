# BACKEND STAGES
STITCH  = $(FLOW_BUILD)/stitch
CTS     = $(FLOW_BUILD)/cts
GRT     = $(FLOW_BUILD)/grt
REPAIR  = $(FLOW_BUILD)/repair
TRUNKS  = $(FLOW_BUILD)/trunks
ROUTE   = $(FLOW_BUILD)/route
FINISH  = $(FLOW_BUILD)/finish
ECO     = $(FLOW_BUILD)/eco
ECO_SLEW = $(FLOW_BUILD)/eco_slew
MARKERS = $(FLOW_BUILD)/markers
TRUNK_ECO = $(FLOW_BUILD)/trunk_eco
MARKER_ECO = $(FLOW_BUILD)/marker_eco
PORT_ECO = $(FLOW_BUILD)/port_eco
BACKEND = flow/backend.tcl
TRUNK_HOLD = $(OPENROAD_PYTHON) flow/trunk_hold.py
TRUNK_JOGS = $(OPENROAD_PYTHON) flow/trunk_jogs.py
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(subst VT,,$(VT_LIST)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: stitch cts grt repair trunks route eco eco_slew markers finish trunk_eco marker_eco gds stream_check_bad_case \
  marker_recheck_bad_case marker_eco_bad_case

# SCAN STITCHING
stitch: $(STITCH)/$(TOP).odb
$(STITCH)/inputs.md5: $(PLACE)/$(TOP).odb FORCE
	$(call stamp,$@,$< $(DFM)/padded_cells.tcl $(SDC_FILES) flow/stitch.tcl $(COMMON),)
$(STITCH)/$(TOP).odb: $(STITCH)/inputs.md5
	@mkdir -p $(STITCH)
	$(OPENROAD_RUN) -log $(STITCH)/stitch.log flow/stitch.tcl

# CLOCK TREE AND TIMING REPAIR
cts: $(CTS)/$(TOP).odb
$(CTS)/inputs.md5: $(STITCH)/$(TOP).odb FORCE
	$(call stamp,$@,$< $(DFM)/padded_cells.tcl $(SDC_FILES) flow/cts.tcl flow/clock_tree.tcl flow/trunk_cells.tcl $(BACKEND),)
$(CTS)/$(TOP).odb: $(CTS)/inputs.md5
	@mkdir -p $(CTS) $(REPORTS)
	$(OPENROAD_RUN) -log $(CTS)/cts.log flow/cts.tcl

# GLOBAL ROUTE
grt: $(GRT)/$(TOP).odb
$(GRT)/inputs.md5: $(CTS)/$(TOP).odb FORCE
	$(call stamp,$@,$< $(DFM)/padded_cells.tcl $(SDC_FILES) flow/grt.tcl flow/congestion_map.tcl $(BACKEND),)
$(GRT)/$(TOP).odb: $(GRT)/inputs.md5
	@mkdir -p $(GRT) $(REPORTS)
	$(OPENROAD_RUN) -log $(GRT)/grt.log flow/grt.tcl

# REPAIR WITH GLOBAL-ROUTE PARASITICS
repair: $(REPAIR)/$(TOP).odb
$(REPAIR)/inputs.md5: $(GRT)/$(TOP).odb FORCE
	$(call stamp,$@,$< $(DFM)/padded_cells.tcl $(SDC_FILES) flow/repair.tcl $(BACKEND),$(DONT_USE_CELLS))
$(REPAIR)/$(TOP).odb: $(REPAIR)/inputs.md5
	@mkdir -p $(REPAIR) $(REPORTS)
	$(OPENROAD_RUN) -log $(REPAIR)/repair.log flow/repair.tcl

# CLOCK TRUNKS ROUTED ALONE
# Trunk nets that the first route leaves with a marker against another net
# or the supply are routed again, alone, around the other trunks held.
trunks: $(TRUNKS)/$(TOP).odb
$(TRUNKS)/inputs.md5: $(REPAIR)/$(TOP).odb FORCE
	$(call stamp,$@,$< flow/trunks.tcl flow/trunks_again.tcl flow/trunk_windows.tcl flow/trunk_hold.py $(BACKEND),)
$(TRUNKS)/$(TOP).odb: $(TRUNKS)/inputs.md5
	@mkdir -p $(TRUNKS) $(REPORTS)
	$(OPENROAD_RUN) -log $(TRUNKS)/trunks.log flow/trunks.tcl
	$(TRUNK_HOLD) hold --source $(TRUNKS)/first.odb --target $(TRUNKS)/first.odb \
	  --markers $(REPORTS)/trunk_first_drc.rpt --out $(TRUNKS)/held.odb | tee $(TRUNKS)/hold.log
	$(OPENROAD_RUN) -log $(TRUNKS)/trunks_again.log flow/trunks_again.tcl
	$(TRUNK_HOLD) release --source $(TRUNKS)/first.odb --target $(TRUNKS)/routed.odb --out $@ \
	  | tee $(TRUNKS)/release.log

# DETAILED ROUTE AROUND THE HELD TRUNKS
route: $(ROUTE)/$(TOP).odb
$(ROUTE)/inputs.md5: $(REPAIR)/$(TOP).odb $(TRUNKS)/$(TOP).odb FORCE
	$(call stamp,$@,$(REPAIR)/$(TOP).odb $(TRUNKS)/$(TOP).odb flow/trunk_hold.py flow/drt.tcl $(BACKEND),)
$(ROUTE)/$(TOP).odb: $(ROUTE)/inputs.md5
	@mkdir -p $(ROUTE) $(REPORTS)
	$(TRUNK_HOLD) hold --source $(TRUNKS)/$(TOP).odb --target $(REPAIR)/$(TOP).odb \
	  --markers $(REPORTS)/trunk_drc.rpt --out $(ROUTE)/held.odb | tee $(ROUTE)/hold.log
	$(OPENROAD_RUN) -log $(ROUTE)/drt.log flow/drt.tcl
	$(TRUNK_HOLD) release --source $(TRUNKS)/$(TOP).odb --target $(ROUTE)/routed.odb \
	  --out $@ | tee $(ROUTE)/release.log

# ECO ON THE ROUTED DATABASE
eco: $(ECO)/$(TOP).odb
$(ECO)/inputs.md5: $(ROUTE)/$(TOP).odb FORCE
	$(call stamp,$@,$< $(DFM)/padded_cells.tcl $(SDC_FILES) flow/eco_extract.tcl flow/eco.tcl flow/eco_split.tcl \
	  flow/trunk_hold.py flow/eco_route.tcl flow/eco_timing.tcl $(BACKEND),$(DONT_USE_CELLS))
$(ECO)/$(TOP).odb: $(ECO)/inputs.md5
	@mkdir -p $(ECO) $(REPORTS)
	$(OPENROAD_RUN) -log $(ECO)/eco_extract.log flow/eco_extract.tcl
	$(OPENROAD_RUN) -log $(ECO)/eco.log flow/eco.tcl
	$(TRUNK_HOLD) hold --source $(ROUTE)/$(TOP).odb --target $(ECO)/edit.odb --out $(ECO)/held.odb | tee $(ECO)/hold.log
	ECO_ROUTE_HELD=$(ECO)/held.odb ECO_ROUTE_DRC=$(REPORTS)/eco_drc.rpt ECO_ROUTE_LOG=$(REPORTS)/eco_route.txt \
	  ECO_ROUTE_OUT=$(ECO)/routed.odb $(OPENROAD_RUN) -log $(ECO)/eco_route.log flow/eco_route.tcl
	$(TRUNK_HOLD) release --source $(ROUTE)/$(TOP).odb --target $(ECO)/routed.odb --out $(ECO)/released.odb \
	  | tee $(ECO)/release.log
	$(OPENROAD_RUN) -log $(ECO)/eco_timing.log flow/eco_timing.tcl
	mv $(ECO)/released.odb $@

# SLEW ON THE ECO'S OWN ROUTE
# A block with a net above the slew limit gets every net above the target
# split and is routed again in full, leaf clock nets aside, at most twice.
# The register clock pins are timed at TT in each round for the record. The stage's router
# report is the last route's, or the ECO's when no round routed.
eco_slew: $(ECO_SLEW)/$(TOP).odb
$(ECO_SLEW)/inputs.md5: $(ECO)/$(TOP).odb FORCE
	$(call stamp,$@,$< $(REPORTS)/eco_drc.rpt $(DFM)/padded_cells.tcl $(SDC_FILES) flow/eco_split.tcl \
	  flow/eco_slew_extract.tcl flow/eco_slew_clocks.tcl flow/eco_slew.tcl flow/eco_route.tcl flow/trunk_hold.py $(BACKEND),$(DONT_USE_CELLS))
$(ECO_SLEW)/$(TOP).odb: $(ECO_SLEW)/inputs.md5
	@mkdir -p $(ECO_SLEW) $(REPORTS)
	rm -f $(ECO_SLEW)/*.log $(ECO_SLEW)/round_*.txt $(ECO_SLEW)/clock_pins.txt
	cp $(ECO)/$(TOP).odb $(ECO_SLEW)/released.odb
	cp $(REPORTS)/eco_drc.rpt $(REPORTS)/eco_slew_drc.rpt
	: > $(ECO_SLEW)/hold.log
	for round in 1 2 3; do \
	  rm -f $(ECO_SLEW)/edit.odb; \
	  $(OPENROAD_RUN) -log $(ECO_SLEW)/extract_$$round.log flow/eco_slew_extract.tcl; \
	  $(OPENROAD_RUN) -log $(ECO_SLEW)/clocks_$$round.log flow/eco_slew_clocks.tcl; \
	  ECO_SLEW_ROUND=$$round $(OPENROAD_RUN) -log $(ECO_SLEW)/slew_$$round.log flow/eco_slew.tcl; \
	  if [ ! -s $(ECO_SLEW)/edit.odb ]; then break; fi; \
	  $(TRUNK_HOLD) hold --source $(ROUTE)/$(TOP).odb --target $(ECO_SLEW)/edit.odb --out $(ECO_SLEW)/held.odb \
	    | tee -a $(ECO_SLEW)/hold.log; \
	  ECO_ROUTE_HELD=$(ECO_SLEW)/held.odb ECO_ROUTE_DRC=$(REPORTS)/eco_slew_drc.rpt \
	    ECO_ROUTE_LOG=$(REPORTS)/eco_slew_route.txt ECO_ROUTE_OUT=$(ECO_SLEW)/routed.odb \
	    $(OPENROAD_RUN) -log $(ECO_SLEW)/route_$$round.log flow/eco_route.tcl; \
	  $(TRUNK_HOLD) release --source $(ROUTE)/$(TOP).odb --target $(ECO_SLEW)/routed.odb \
	    --out $(ECO_SLEW)/released.odb | tee -a $(ECO_SLEW)/hold.log; \
	done
	mv $(ECO_SLEW)/released.odb $@

# MARKERS LEFT BY THE ECO, ROUTED AGAIN
# The trunk wires are held and put back from the ECO's block. Those of the
# trunk stage would bring back the wires of any trunk net that the route
# stage routed with the signal nets because of its markers (route-9: two
# nets, whose trunk-stage wires shorted to twelve signal pins on M2 and M3).
markers: $(MARKERS)/$(TOP).odb
$(MARKERS)/inputs.md5: $(ECO_SLEW)/$(TOP).odb FORCE
	$(call stamp,$@,$< $(REPORTS)/eco_slew_drc.rpt flow/trunk_hold.py flow/marker_nets.py flow/markers.tcl \
	  $(BACKEND),)
$(MARKERS)/$(TOP).odb: $(MARKERS)/inputs.md5
	@mkdir -p $(MARKERS) $(REPORTS)
	$(TRUNK_HOLD) hold --source $(ECO_SLEW)/$(TOP).odb --target $(ECO_SLEW)/$(TOP).odb --out $(MARKERS)/trunks_held.odb \
	  | tee $(MARKERS)/hold.log
	: > $(MARKERS)/no_access_pins.txt
	for round in 1 2 3; do \
	  $(OPENROAD_PYTHON) flow/marker_nets.py --db $(MARKERS)/trunks_held.odb --out $(MARKERS)/held.odb \
	    --markers $(REPORTS)/eco_slew_drc.rpt --reach 2.0 --notch-strip 0.096 --pins $(MARKERS)/no_access_pins.txt \
	    | tee -a $(MARKERS)/hold.log; \
	  if $(OPENROAD_RUN) -log $(MARKERS)/markers.log flow/markers.tcl; then break; fi; \
	  cp $(MARKERS)/markers.log $(MARKERS)/markers_$$round.log; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(MARKERS)/markers.log); \
	  if [ -z "$$pins" ] || [ $$round -eq 3 ]; then exit 1; fi; \
	  echo "markers: round $$round stopped on DRT-1231 at $$pins, its nets are routed again"; \
	  echo "$$pins" >> $(MARKERS)/no_access_pins.txt; \
	done
	$(TRUNK_HOLD) release --source $(ECO_SLEW)/$(TOP).odb --target $(MARKERS)/routed.odb --out $@ | tee $(MARKERS)/release.log

# FILL, VIEWS AND ROUTED TIMING
finish: $(FINISH)/$(TOP).odb
$(FINISH)/inputs.md5: $(MARKERS)/$(TOP).odb FORCE
	$(call stamp,$@,$< $(SDC_FILES) flow/finish_extract.tcl flow/finish.tcl $(BACKEND),)
$(FINISH)/$(TOP).odb $(FINISH)/$(TOP).def $(FINISH)/$(TOP).v $(FINISH)/$(TOP).spef &: $(FINISH)/inputs.md5
	@mkdir -p $(FINISH) $(REPORTS)
	$(OPENROAD_RUN) -log $(FINISH)/finish_extract.log flow/finish_extract.tcl
	$(OPENROAD_RUN) -log $(FINISH)/finish.log flow/finish.tcl

# METAL-ONLY ECO OF THE TRUNK JOGS
# On the finished block: every trunk wire that the trunk route took below
# M6 is drawn again on M6 and M7, signal nets in the way are routed again
# around the held trunks, and the cells stay as they are.
trunk_eco: $(TRUNK_ECO)/$(TOP).odb
$(TRUNK_ECO)/inputs.md5: $(FINISH)/$(TOP).odb $(REPORTS)/finish_check_drc.rpt FORCE
	$(call stamp,$@,$< $(REPORTS)/finish_check_drc.rpt $(DFM)/reserved_m7.json $(REPORTS)/trunk_drc.rpt $(SDC_FILES) \
	  flow/trunk_jogs.py checks/dfm_rules.py flow/trunk_hold.py flow/trunk_eco_route.tcl flow/trunk_eco.tcl $(BACKEND),)
$(TRUNK_ECO)/$(TOP).odb $(TRUNK_ECO)/$(TOP).def $(TRUNK_ECO)/$(TOP).v $(TRUNK_ECO)/$(TOP).spef &: $(TRUNK_ECO)/inputs.md5
	@mkdir -p $(TRUNK_ECO) $(REPORTS)
	$(TRUNK_JOGS) diagnose --db $(FINISH)/$(TOP).odb --reserved $(DFM)/reserved_m7.json \
	  --markers $(REPORTS)/trunk_drc.rpt --report $(REPORTS)/trunk_jogs_before.rpt --json $(TRUNK_ECO)/places.json \
	  > $(TRUNK_ECO)/diagnose.log
	$(TRUNK_JOGS) repair --db $(FINISH)/$(TOP).odb --reserved $(DFM)/reserved_m7.json \
	  --report $(REPORTS)/trunk_jogs_repair.rpt --out $(TRUNK_ECO)/repaired.odb | tee $(TRUNK_ECO)/repair.log
	$(TRUNK_HOLD) hold --source $(TRUNK_ECO)/repaired.odb --target $(TRUNK_ECO)/repaired.odb \
	  --out $(TRUNK_ECO)/held.odb | tee $(TRUNK_ECO)/hold.log
	$(OPENROAD_RUN) -log $(TRUNK_ECO)/route.log flow/trunk_eco_route.tcl
	$(TRUNK_HOLD) release --source $(TRUNK_ECO)/repaired.odb --target $(TRUNK_ECO)/routed.odb \
	  --out $(TRUNK_ECO)/released.odb | tee $(TRUNK_ECO)/release.log
	$(OPENROAD_RUN) -log $(TRUNK_ECO)/trunk_eco.log flow/trunk_eco.tcl

# ROUTER MARKERS OF THE REPAIRED BLOCK
# The router's whole-block check reports markers
# that its checker sees only from a neighbouring tile, whose margin loads a
# via but not the wire beyond it. Each marker is therefore checked again on
# its own box. The nets at a marker found again lose their wires and are
# routed again around the held trunks, and the stage fails if the whole
# block then has any marker that its own box confirms.
RECHECK_PROCESSES ?= 8
MARKER_ECO_START ?= $(TRUNK_ECO)/$(TOP).odb
MARKER_ECO_START_DRC ?= $(REPORTS)/trunk_eco_drc.rpt
marker_eco: $(MARKER_ECO)/$(TOP).odb
$(MARKER_ECO)/inputs.md5: $(MARKER_ECO_START) FORCE
	$(call stamp,$@,$< $(MARKER_ECO_START_DRC) $(SDC_FILES) flow/marker_recheck.sh flow/marker_recheck.tcl \
	  flow/marker_summary.py flow/trunk_hold.py flow/marker_nets.py flow/marker_eco_route.tcl flow/marker_eco.tcl \
	  flow/marker_net_figures.py $(BACKEND),)
$(MARKER_ECO)/$(TOP).odb $(MARKER_ECO)/$(TOP).def $(MARKER_ECO)/$(TOP).v $(MARKER_ECO)/$(TOP).spef &: \
  $(MARKER_ECO)/inputs.md5
	@mkdir -p $(MARKER_ECO) $(REPORTS)
	flow/marker_recheck.sh $(MARKER_ECO_START) $(MARKER_ECO_START_DRC) $(MARKER_ECO)/before $(RECHECK_PROCESSES)
	$(PYTHON) flow/marker_summary.py --markers $(MARKER_ECO_START_DRC) --recheck $(MARKER_ECO)/before/recheck.txt \
	  --confirmed $(MARKER_ECO)/confirmed.rpt | tee $(REPORTS)/marker_eco_before.rpt
	if [ -s $(MARKER_ECO)/confirmed.rpt ]; then \
	  $(TRUNK_HOLD) hold --source $(MARKER_ECO_START) --target $(MARKER_ECO_START) \
	    --out $(MARKER_ECO)/trunks_held.odb | tee $(MARKER_ECO)/hold.log; \
	  $(OPENROAD_PYTHON) flow/marker_nets.py --db $(MARKER_ECO)/trunks_held.odb --out $(MARKER_ECO)/held.odb \
	    --markers $(MARKER_ECO)/confirmed.rpt --reach 0.0 | tee -a $(MARKER_ECO)/hold.log; \
	  $(OPENROAD_RUN) -log $(MARKER_ECO)/route.log flow/marker_eco_route.tcl; \
	  $(TRUNK_HOLD) release --source $(MARKER_ECO_START) --target $(MARKER_ECO)/routed.odb \
	    --out $(MARKER_ECO)/start.odb | tee $(MARKER_ECO)/release.log; \
	else \
	  echo "marker eco: no marker confirmed on its own box, the block goes on with its wires as they are"; \
	  cp $(MARKER_ECO_START) $(MARKER_ECO)/start.odb; \
	fi
	$(OPENROAD_RUN) -log $(MARKER_ECO)/marker_eco.log flow/marker_eco.tcl
	flow/marker_recheck.sh $(MARKER_ECO)/$(TOP).odb $(REPORTS)/marker_eco_drc.rpt $(MARKER_ECO)/after $(RECHECK_PROCESSES)
	$(OPENROAD_PYTHON) flow/marker_net_figures.py --before $(MARKER_ECO_START) --after $(MARKER_ECO)/$(TOP).odb \
	  --markers-before $(MARKER_ECO_START_DRC) --markers-after $(REPORTS)/marker_eco_drc.rpt \
	  > $(REPORTS)/marker_eco_nets.rpt
	tail -1 $(REPORTS)/marker_eco_nets.rpt
	$(PYTHON) flow/marker_summary.py --markers $(REPORTS)/marker_eco_drc.rpt --recheck $(MARKER_ECO)/after/recheck.txt \
	  --gate | tee $(REPORTS)/marker_eco_after.rpt

# The recheck must confirm a real spacing fault: an M3 blockage drawn
# 0.009 um beside a signal wire in the middle of a checker tile, listed
# with one of the block's artifacts.
MARKER_BAD = $(FLOW_BUILD)/marker_bad
marker_recheck_bad_case: $(MARKER_ECO)/$(TOP).odb
	@mkdir -p $(MARKER_BAD)
	$(OPENROAD_PYTHON) tests/cases/router_markers_bad/plant.py --db $< --out $(MARKER_BAD)/planted.odb \
	  --artifacts $(REPORTS)/marker_eco_drc.rpt --markers $(MARKER_BAD)/markers.rpt
	flow/marker_recheck.sh $(MARKER_BAD)/planted.odb $(MARKER_BAD)/markers.rpt $(MARKER_BAD)/recheck 2
	@if $(PYTHON) flow/marker_summary.py --markers $(MARKER_BAD)/markers.rpt --recheck $(MARKER_BAD)/recheck/recheck.txt \
	  --gate > $(MARKER_BAD)/summary.txt; then cat $(MARKER_BAD)/summary.txt; \
	  echo "the marker recheck passed a real spacing fault"; exit 1; fi
	@cat $(MARKER_BAD)/summary.txt
	@grep -q "^0 confirmed " $(MARKER_BAD)/recheck/recheck.txt \
	  || { echo "the planted fault was not confirmed"; exit 1; }
	@if [ $$(wc -l < $(MARKER_BAD)/recheck/recheck.txt) -gt 1 ] && ! grep -q "^1 artifact " $(MARKER_BAD)/recheck/recheck.txt; then \
	  echo "the block's artifact was confirmed"; exit 1; fi
	@echo "marker recheck bad case: PASS (the planted fault confirmed, the block's artifact not)"

# The marker stage must confirm, route again and clear one real fault of
# each marker class, drawn in signal nets' M3 wires of the trunk ECO's block
# and listed with one artifact of each class from the block's report. The
# stage runs as make runs it, in a build folder of its own, so that the
# build's own stamps stay as they are.
MARKER_ECO_BAD = $(FLOW_BUILD)/marker_eco_bad
marker_eco_bad_case: $(TRUNK_ECO)/$(TOP).odb
	rm -rf $(MARKER_ECO_BAD)
	@mkdir -p $(MARKER_ECO_BAD)
	$(OPENROAD_PYTHON) tests/cases/router_markers_bad/plant_wires.py --db $< --artifacts $(REPORTS)/trunk_eco_drc.rpt \
	  --out $(MARKER_ECO_BAD)/planted.odb --markers $(MARKER_ECO_BAD)/planted_drc.rpt \
	  --planted $(MARKER_ECO_BAD)/planted.txt | tee $(MARKER_ECO_BAD)/plant.log
	$(MAKE) --no-print-directory marker_eco FLOW_BUILD=$(MARKER_ECO_BAD)/flow MARKER_ECO_START=$(MARKER_ECO_BAD)/planted.odb \
	  MARKER_ECO_START_DRC=$(MARKER_ECO_BAD)/planted_drc.rpt FLOW_THREADS=4 RECHECK_PROCESSES=4
	$(OPENROAD_PYTHON) tests/cases/router_markers_bad/check_rerouted.py --planted $(MARKER_ECO_BAD)/planted.txt \
	  --stage $(MARKER_ECO_BAD)/flow/marker_eco

# The router's checker on the released block, the ECO's reference.
$(REPORTS)/finish_check_drc.rpt: $(FINISH)/$(TOP).odb flow/check_drc.tcl
	@mkdir -p $(REPORTS)
	CHECK_DRC_DB=$< CHECK_DRC_REPORT=$@ $(OPENROAD_RUN) -log $(FINISH)/check_drc.log flow/check_drc.tcl

# GDS
# The streams of the finished block, of the trunk ECO, of the marker stage
# (the start of the base layer check) and of the block with its pin
# buffers.
gds: $(FINISH)/$(TOP).gds $(TRUNK_ECO)/$(TOP).gds $(MARKER_ECO)/$(TOP).gds $(PORT_ECO)/$(TOP).gds \
  $(REPORTS)/trunk_neighbours.rpt

# $(call stream_gds,DEF,GDS,PICTURE)
stream_gds = $(KLAYOUT_PYTHON) flow/stream_gds.py --def $(1) --top $(TOP) --tech $(KLAYOUT_TECH) \
  --lef $(PLACE_LEFS) --gds $(CELL_GDS) --reserved $(DFM)/reserved_m7.json --trunks $(dir $(1))trunk_nets.txt \
  --out $(2) --picture $(3)

$(FINISH)/$(TOP).gds: $(FINISH)/$(TOP).def flow/stream_gds.py
	$(call stream_gds,$<,$@,$(REPORTS)/finish_layout.png)

$(TRUNK_ECO)/$(TOP).gds: $(TRUNK_ECO)/$(TOP).def flow/stream_gds.py
	$(call stream_gds,$<,$@,$(REPORTS)/trunk_eco_layout.png)

$(MARKER_ECO)/$(TOP).gds: $(MARKER_ECO)/$(TOP).def flow/stream_gds.py
	$(call stream_gds,$<,$@,$(REPORTS)/marker_eco_layout.png)

# Signal wires nearer the trunks than the clock_trunk rule's spacing
$(REPORTS)/trunk_neighbours.rpt: $(PORT_ECO)/$(TOP).odb flow/trunk_neighbours.py
	$(OPENROAD_PYTHON) flow/trunk_neighbours.py --db $< | tee $@

# The stream checks must fail on this layout: a trunk wire on M3 and a
# signal wire on a reserved M7 track.
stream_check_bad_case:
	@if $(KLAYOUT_PYTHON) flow/stream_gds.py --def tests/cases/routed_bad/trunk_on_m3_and_reserved_track.def \
	  --top $(TOP) --tech $(KLAYOUT_TECH) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --gds $(CELL_GDS) \
	  --reserved $(DFM)/reserved_m7.json --trunks tests/cases/routed_bad/trunk_nets.txt \
	  --out /tmp/stream_check_bad_case.gds --picture /tmp/stream_check_bad_case.png --rules-fail; then \
	  echo "the stream checks passed a bad layout"; exit 1; fi
