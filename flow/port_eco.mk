# PIN BUFFERS ON LONG INPUT PORT NETS
# After the marker stage. An input whose port net runs far from its pin to
# its first cell is lumped into one pin capacitance by the timing model, so
# a top times it optimistically. Every input whose port net's Elmore delay
# exceeds the bound gets a buffer on free sites beside its pin, driving the
# net's loads. The fillers under it are taken out and the fill is put back
# around it, every other cell keeps its place, and only the two halves of
# the split net are routed, around the held trunks.
PORT_NET_BOUND_PS ?= 5
PORT_NETS = $(OPENROAD_PYTHON) flow/port_nets.py --bound-ps $(PORT_NET_BOUND_PS)
# The two halves of each split net, the only nets that the stage routes.
# The router's repair may take up a neighbour in their way, and the stage
# lists every net whose wires changed.
PORT_ECO_NETS = $$(awk '$$1 == "split" {print $$2, $$3}' $(PORT_ECO)/eco_cells.txt)
# $(call port_groups,DB,SPEF,REPORT,LOG)
port_groups = PORT_GROUPS_DB=$(1) PORT_GROUPS_SPEF=$(2) PORT_GROUPS_REPORT=$(3) $(OPENROAD_RUN) -log $(4) \
  flow/port_groups.tcl > /dev/null

.PHONY: port_eco port_nets_bad_case
port_eco: $(PORT_ECO)/$(TOP).odb
$(PORT_ECO)/inputs.md5: $(MARKER_ECO)/$(TOP).odb FORCE
	$(call stamp,$@,$< $(MARKER_ECO)/$(TOP).spef $(DFM)/padded_cells.txt $(SDC_FILES) flow/port_nets.py \
	  flow/port_eco.tcl flow/port_eco_route.tcl flow/port_eco_finish.tcl flow/port_groups.tcl flow/changed_nets.py flow/trunk_hold.py \
	  flow/marker_recheck.sh flow/marker_recheck.tcl flow/marker_summary.py $(BACKEND),$(PORT_NET_BOUND_PS))
$(PORT_ECO)/$(TOP).odb $(PORT_ECO)/$(TOP).def $(PORT_ECO)/$(TOP).v $(PORT_ECO)/$(TOP).spef &: $(PORT_ECO)/inputs.md5
	@mkdir -p $(PORT_ECO) $(REPORTS)
	$(PORT_NETS) --db $(MARKER_ECO)/$(TOP).odb --spef $(MARKER_ECO)/$(TOP).spef --report $(REPORTS)/port_nets_before.rpt \
	  --chosen $(PORT_ECO)/chosen.txt
	$(OPENROAD_RUN) -log $(PORT_ECO)/port_eco.log flow/port_eco.tcl
	$(TRUNK_HOLD) hold --source $(MARKER_ECO)/$(TOP).odb --target $(PORT_ECO)/edit.odb --out $(PORT_ECO)/held.odb \
	  | tee $(PORT_ECO)/hold.log
	$(OPENROAD_RUN) -log $(PORT_ECO)/route.log flow/port_eco_route.tcl
	$(TRUNK_HOLD) release --source $(MARKER_ECO)/$(TOP).odb --target $(PORT_ECO)/routed.odb \
	  --out $(PORT_ECO)/released.odb | tee $(PORT_ECO)/release.log
	$(OPENROAD_RUN) -log $(PORT_ECO)/finish.log flow/port_eco_finish.tcl
	flow/marker_recheck.sh $(PORT_ECO)/$(TOP).odb $(REPORTS)/port_eco_drc.rpt $(PORT_ECO)/recheck $(RECHECK_PROCESSES)
	$(PYTHON) flow/marker_summary.py --markers $(REPORTS)/port_eco_drc.rpt --recheck $(PORT_ECO)/recheck/recheck.txt \
	  --gate | tee $(REPORTS)/port_eco_markers.rpt
	$(PORT_NETS) --db $(PORT_ECO)/$(TOP).odb --spef $(PORT_ECO)/$(TOP).spef --report $(REPORTS)/port_nets_after.rpt --gate
	$(OPENROAD_PYTHON) flow/changed_nets.py --before $(MARKER_ECO)/$(TOP).odb --after $(PORT_ECO)/$(TOP).odb \
	  --expected $(PORT_ECO_NETS) | tee $(REPORTS)/port_eco_nets.rpt
	$(call port_groups,$(MARKER_ECO)/$(TOP).odb,$(MARKER_ECO)/$(TOP).spef,$(REPORTS)/port_groups_before.rpt,\
	  $(PORT_ECO)/port_groups_before.log)
	$(call port_groups,$(PORT_ECO)/$(TOP).odb,$(PORT_ECO)/$(TOP).spef,$(REPORTS)/port_groups_after.rpt,\
	  $(PORT_ECO)/port_groups_after.log)
	paste $(REPORTS)/port_groups_before.rpt $(REPORTS)/port_groups_after.rpt | tail -n +2

$(PORT_ECO)/$(TOP).gds: $(PORT_ECO)/$(TOP).def flow/stream_gds.py
	$(call stream_gds,$<,$@,$(REPORTS)/route_layout.png)

# The bound must stop the marker stage's block, whose sb_rvalid net exceeds it.
port_nets_bad_case: $(MARKER_ECO)/$(TOP).odb
	@mkdir -p $(PORT_ECO)
	@if $(PORT_NETS) --db $(MARKER_ECO)/$(TOP).odb --spef $(MARKER_ECO)/$(TOP).spef \
	  --report $(PORT_ECO)/bad_case.rpt --gate > $(PORT_ECO)/bad_case.txt 2>&1; then \
	  cat $(PORT_ECO)/bad_case.txt; echo "the port net bound passed the marker stage's block"; exit 1; fi
	@grep -q "^inputs beyond the bound of $(PORT_NET_BOUND_PS).* ps: 1: sb_rvalid$$" $(PORT_ECO)/bad_case.rpt \
	  || { tail -n 2 $(PORT_ECO)/bad_case.rpt; echo "the bound did not stop on sb_rvalid alone"; exit 1; }
	@echo "port net bound bad case: PASS (the marker stage's block stopped on sb_rvalid)"
