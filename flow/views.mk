# HAND-OFF VIEWS
VIEWS       = $(FLOW_BUILD)/views
VIEW_SOURCE = $(FLOW_BUILD)/port_eco
VIEW_CORNERS = ss tt ff
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner)_early.lib)
VIEW_FILES = $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).sdc \
  $(addprefix $(VIEWS)/,$(VIEW_MODELS)) $(VIEWS)/$(TOP).scandef
# The models' tables are indexed by these edges at the clock pins and at
# the data inputs, in ps, the ideal edge first.
MODEL_CLOCK_TRANSITIONS = 0 10 20 30
MODEL_DATA_TRANSITIONS = 0 10 20 30
VIEW_SESSION = VIEWS_DB=$(VIEW_SOURCE)/$(TOP).odb VIEWS_SPEF=$(VIEW_SOURCE)/$(TOP).spef VIEWS_DIR=$(VIEWS) \
  MODEL_CLOCK_TRANSITIONS="$(MODEL_CLOCK_TRANSITIONS)" MODEL_DATA_TRANSITIONS="$(MODEL_DATA_TRANSITIONS)"
LEF_CHECK = VIEWS_DB=$(VIEW_SOURCE)/$(TOP).odb $(OPENROAD_RUN) flow/views_lef_check.tcl

.PHONY: views views_lef_check_bad_case liberty_check liberty_check_bad_case views_commit

views: $(VIEW_FILES)

$(VIEWS)/inputs.md5: $(VIEW_SOURCE)/$(TOP).odb FORCE
	$(call stamp,$@,$< $(VIEW_SOURCE)/$(TOP).spef $(SDC_FILES) $(DFM)/reserved_m7.tcl flow/views.tcl flow/views_session.tcl \
	  flow/views_outline.tcl flow/views_lef_check.tcl,$(VT_LIST) $(MACROS) clock $(MODEL_CLOCK_TRANSITIONS) data $(MODEL_DATA_TRANSITIONS))

# TIMING MODELS, ABSTRACT AND CONSTRAINTS
# One session a corner writes its late and early models. The slow corner's
# also writes the abstract and the integration SDC, and the abstract is read
# back and checked.
$(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ss_early.lib $(VIEWS)/$(TOP).sdc $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_stock.lef &: \
  $(VIEWS)/inputs.md5
	@mkdir -p $(VIEWS)
	CORNER=ss $(VIEW_SESSION) $(OPENROAD_RUN) -log $(VIEWS)/views_ss.log flow/views.tcl
	VIEWS_LEF=$(VIEWS)/$(TOP).lef $(LEF_CHECK) | tee $(VIEWS)/lef_check.log

$(VIEWS)/$(TOP)_tt.lib $(VIEWS)/$(TOP)_tt_early.lib &: $(VIEWS)/inputs.md5
	@mkdir -p $(VIEWS)
	CORNER=tt $(VIEW_SESSION) $(OPENROAD_RUN) -log $(VIEWS)/views_tt.log flow/views.tcl

$(VIEWS)/$(TOP)_ff.lib $(VIEWS)/$(TOP)_ff_early.lib &: $(VIEWS)/inputs.md5
	@mkdir -p $(VIEWS)
	CORNER=ff $(VIEW_SESSION) $(OPENROAD_RUN) -log $(VIEWS)/views_ff.log flow/views.tcl

# SCAN CHAINS
# The chains as linked in the finished block, as a DEF SCANCHAINS section.
# The scan shift simulation shifts and probes them in this order.
$(VIEWS)/scan_chains.md5: $(VIEW_SOURCE)/$(TOP).odb FORCE
	$(call stamp,$@,$< flow/scan_chains.tcl,)
$(VIEWS)/$(TOP).scandef: $(VIEWS)/scan_chains.md5
	@mkdir -p $(VIEWS)
	VIEWS_DB=$(VIEW_SOURCE)/$(TOP).odb SCAN_CHAIN_FILE=$@ $(OPENROAD_RUN) -log $(VIEWS)/scan_chains.log flow/scan_chains.tcl

# LAYOUT, NETLIST AND PARASITICS
# The kit has one extraction deck, so one SPEF serves every corner. The
# hand-off copy has an empty *DATE, so that a rebuild gives the same file.
$(VIEWS)/$(TOP).gds: $(VIEW_SOURCE)/$(TOP).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).v: $(VIEW_SOURCE)/$(TOP).v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).spef: $(VIEW_SOURCE)/$(TOP).odb
	@mkdir -p $(VIEWS)
	sed '1,20s/^\*DATE .*/*DATE ""/' $(VIEW_SOURCE)/$(TOP).spef > $@

# The abstract check must fail on the stock abstract, whose obstructions
# cover the notch and the reserved M7 tracks.
views_lef_check_bad_case: $(VIEWS)/$(TOP)_stock.lef
	@if VIEWS_LEF=$< $(LEF_CHECK); then echo "the abstract check passed the stock abstract"; exit 1; fi

# TIMING MODEL CHECK
# One session a corner times the block as the models were written and lists
# its figures at every point of the models' grid of edges. The late and the
# early model are then held to them, table point by table point, the
# clock-to-output tables to the latest and the earliest arrival and the
# transition tables to the slowest and the fastest slew.
LIBERTY_CHECK = $(VIEWS)/liberty_check

$(LIBERTY_CHECK)/block_%.txt: $(VIEWS)/inputs.md5 checks/liberty_check.tcl
	@mkdir -p $(LIBERTY_CHECK)
	CORNER=$* $(VIEW_SESSION) LIBERTY_FIGURES=$@.new $(OPENROAD_RUN) -log $(LIBERTY_CHECK)/block_$*.log checks/liberty_check.tcl
	mv $@.new $@

# $(call liberty_compare,MODEL,CORNER,VIEW)
liberty_compare = $(PYTHON) checks/liberty_check.py --model $(1) --figures $(LIBERTY_CHECK)/block_$(2).txt --corner $(2) \
  --view $(3)

liberty_check: $(addprefix $(VIEWS)/,$(VIEW_MODELS)) $(foreach corner,$(VIEW_CORNERS),$(LIBERTY_CHECK)/block_$(corner).txt)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(call liberty_compare,$(VIEWS)/$(TOP)_$$corner.lib,$$corner,late) --listing $(LIBERTY_CHECK)/arcs_$$corner.txt \
	    | tee $(LIBERTY_CHECK)/result_$$corner.txt \
	    || status=1; \
	  $(call liberty_compare,$(VIEWS)/$(TOP)_$${corner}_early.lib,$$corner,early) \
	    --listing $(LIBERTY_CHECK)/arcs_$${corner}_early.txt | tee $(LIBERTY_CHECK)/result_$${corner}_early.txt \
	    || status=1; \
	done; \
	exit $$status

# The check must fail on copies of the slow models with one arc's values
# changed or one arc left out, late and early, with one point of one setup
# table changed, with one transition table changed, with the supply pins
# left out and with an early table line cut short, and on a model file that
# is not there. Each must fail on its own fault alone.
LIBERTY_BAD = $(LIBERTY_CHECK)/bad
LIBERTY_BAD_CASES = changed_arc changed_table_point missing_arc changed_transition missing_supplies missing_file \
  changed_early_arc missing_early_arc unreadable_early_table
liberty_check_bad_case: $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ss_early.lib $(LIBERTY_CHECK)/block_ss.txt
	@mkdir -p $(LIBERTY_BAD)
	$(PYTHON) tests/cases/liberty_bad/bad_models.py write --model $< --early $(VIEWS)/$(TOP)_ss_early.lib --out $(LIBERTY_BAD)
	@for case in $(LIBERTY_BAD_CASES); do \
	  view=late; \
	  if [[ $$case == *early* ]]; then view=early; fi; \
	  if $(call liberty_compare,$(LIBERTY_BAD)/$$case.lib,ss,$$view) > $(LIBERTY_BAD)/$$case.txt; then \
	    cat $(LIBERTY_BAD)/$$case.txt; echo "$$case: the model check passed a bad model"; exit 1; fi; \
	  $(PYTHON) tests/cases/liberty_bad/bad_models.py expect --out $(LIBERTY_BAD) --case $$case \
	    --result $(LIBERTY_BAD)/$$case.txt || exit 1; \
	done
	@echo "liberty_check_bad_case: $(LIBERTY_BAD_CASES) each failed on its own fault"

# COMMITTED VIEWS
# The small text views are kept in views/. Each built file already carries
# its generator's name on its first line, so that the committed copy equals
# a fresh build. The DFM rule report gets that line when it joins the views.
VIEW_TEXT = $(TOP).lef $(VIEW_MODELS) $(TOP).sdc $(TOP).scandef dfm_rules.rpt

$(VIEWS)/dfm_rules.rpt: $(VIEW_SOURCE)/dfm_rules.rpt
	@mkdir -p $(VIEWS)
	{ echo "# Generated by checks/dfm_rules.py (make dfm_rules) from the finished layout."; cat $<; } > $@

$(VIEW_SOURCE)/dfm_rules.rpt:
	@echo "$@ is missing: make dfm_rules writes it"; exit 1

views_commit: $(addprefix $(VIEWS)/,$(VIEW_TEXT))
	@mkdir -p views
	@for file in $(VIEW_TEXT); do \
	  head -n 1 $(VIEWS)/$$file | grep -q "Generated by " || { echo "$(VIEWS)/$$file has no generator line"; exit 1; }; \
	  cp $(VIEWS)/$$file views/$$file; \
	done
	@echo "views_commit: $(VIEW_TEXT) copied from $(VIEWS) to views/"

# KNOWN RISKS
# Figures and pictures for the integration notes: the hit path, the root
# word forwarding and the IR map on the finished block and its SPEF at SS,
# and density with padding on the placed database.
RISK = $(FLOW_BUILD)/risk
RISK_RUN = RISK_SDC=$(SDC_FUNC) RISK_PADDED=$(DFM)/padded_cells.txt RISK_LIMITS=signoff/zrr.limits.toml \
  RISK_CORNER=ss $(OPENROAD) -no_init -no_splash -threads 2 -exit flow/risk_figures.tcl

.PHONY: risk_figures
risk_figures:
	@mkdir -p $(RISK)/finish $(RISK)/place
	RISK_FIGURES="hit root ir" RISK_DB=$(VIEW_SOURCE)/$(TOP).odb RISK_SPEF=$(VIEW_SOURCE)/$(TOP).spef \
	  RISK_OUT=$(RISK)/finish $(RISK_RUN) > $(RISK)/finish/risk_figures.log 2>&1 \
	  || { tail -n 5 $(RISK)/finish/risk_figures.log; exit 1; }
	RISK_FIGURES=density RISK_DB=$(PLACE)/$(TOP).odb RISK_OUT=$(RISK)/place $(RISK_RUN) \
	  > $(RISK)/place/risk_figures.log 2>&1 || { tail -n 5 $(RISK)/place/risk_figures.log; exit 1; }
	$(KLAYOUT_PYTHON) flow/risk_pictures.py --figures $(RISK)/finish --supply 0.63
	$(KLAYOUT_PYTHON) flow/risk_pictures.py --figures $(RISK)/place --supply 0.63
	@cat $(RISK)/finish/hit_path.txt $(RISK)/finish/root_forwarding.txt $(RISK)/finish/ir_drop.txt $(RISK)/place/density.txt

# TOP TIMED THROUGH THE MODELS
# A top with a register on every port of the seven port groups, at the
# integration SDC's port delays, driving cell and loads, is timed through the
# models and flat, setup at SS and hold at FF, at several edges on the
# block's clock and data pins, and each port's slack is compared. Flat
# timing with ideal edges runs first, because it reads the mean clock
# arrival that the other sessions take over.
TOP_TIMING = $(VIEWS)/top_timing
STA ?= sta
STA_RUN = $(STA) -no_init -no_splash -threads 1 -exit

.PHONY: top_timing_compare top_timing_compare_bad_case

$(TOP_TIMING)/ports.txt $(TOP_TIMING)/top.v &: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).sdc checks/top_timing.py
	$(PYTHON) checks/top_timing.py netlist --netlist $(VIEWS)/$(TOP).v --sdc $(VIEWS)/$(TOP).sdc --out $(TOP_TIMING)

$(TOP_TIMING)/ports.spef: $(TOP_TIMING)/ports.txt $(VIEWS)/$(TOP).spef checks/top_timing.py
	$(PYTHON) checks/top_timing.py stitch --spef $(VIEWS)/$(TOP).spef --ports $(TOP_TIMING)/ports.txt --out $@

# $(call top_session,VIEW,CORNER,CHECK,SLACKS,SETTINGS)
top_session = CORNER=$(2) TOP_TIMING_VIEW=$(1) TOP_TIMING_CHECK=$(3) TOP_TIMING_PORTS=$(TOP_TIMING)/ports.txt \
  TOP_TIMING_ARRIVALS=$(TOP_TIMING)/arrivals_$(2).txt TOP_TIMING_EDGES=$(TOP_TIMING)/edges_$(2).txt \
  TOP_TIMING_SLACKS=$(4) $(5) $(STA_RUN) checks/top_timing.tcl \
  > $(basename $(4)).log 2>&1 || { tail -n 5 $(basename $(4)).log; exit 1; }; grep "^top timing:" $(basename $(4)).log
TOP_FLAT = TOP_TIMING_NETLIST=$(VIEWS)/$(TOP).v TOP_TIMING_SPEF=$(VIEWS)/$(TOP).spef \
  TOP_TIMING_PORT_SPEF=$(TOP_TIMING)/ports.spef
top_models = TOP_TIMING_LATE=$(1) TOP_TIMING_EARLY=$(2)

# Each run puts one edge on the block's clock pins and one on its data
# inputs, in both timings, named CLOCK_DATA in ps: the models' grid points
# with both pins alike, an edge between grid points, and two runs with the
# pins apart, so that a table read along the wrong axis shows.
TOP_EDGES = 0_0 10_10 20_20 30_30 15_15 10_30 30_10
top_edge = TOP_TIMING_CLOCK_TRANSITION=$(word 1,$(subst _, ,$(1))) TOP_TIMING_DATA_TRANSITION=$(word 2,$(subst _, ,$(1)))
TOP_DATA_EDGES = $(sort $(foreach edge,$(TOP_EDGES),$(word 2,$(subst _, ,$(edge)))))

# Flat, the data edge reaches the first cells through the port net's wire.
# The block alone, without drivers, gives the slews at those cells for
# every data edge of the runs.
$(TOP_TIMING)/edges_%.txt: $(TOP_TIMING)/ports.txt $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef checks/top_timing.tcl
	CORNER=$* TOP_TIMING_VIEW=edges TOP_TIMING_PORTS=$(TOP_TIMING)/ports.txt TOP_TIMING_EDGES=$@ \
	  TOP_TIMING_DATA_TRANSITIONS="$(TOP_DATA_EDGES)" $(TOP_FLAT) $(STA_RUN) checks/top_timing.tcl \
	  > $(basename $@).log 2>&1 || { tail -n 5 $(basename $@).log; exit 1; }; grep "^top timing:" $(basename $@).log

TOP_FLAT_INPUTS = $(TOP_TIMING)/ports.txt $(TOP_TIMING)/ports.spef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef \
  checks/top_timing.tcl

$(TOP_TIMING)/flat_setup_0_0.txt $(TOP_TIMING)/arrivals_ss.txt &: $(TOP_FLAT_INPUTS) $(TOP_TIMING)/edges_ss.txt
	$(call top_session,flat,ss,setup,$(TOP_TIMING)/flat_setup_0_0.txt,$(TOP_FLAT) $(call top_edge,0_0))

$(TOP_TIMING)/flat_hold_0_0.txt $(TOP_TIMING)/arrivals_ff.txt &: $(TOP_FLAT_INPUTS) $(TOP_TIMING)/edges_ff.txt
	$(call top_session,flat,ff,hold,$(TOP_TIMING)/flat_hold_0_0.txt,$(TOP_FLAT) $(call top_edge,0_0))

$(TOP_TIMING)/flat_setup_%.txt: $(TOP_FLAT_INPUTS) $(TOP_TIMING)/edges_ss.txt $(TOP_TIMING)/arrivals_ss.txt
	$(call top_session,flat,ss,setup,$@,$(TOP_FLAT) $(call top_edge,$*))

$(TOP_TIMING)/flat_hold_%.txt: $(TOP_FLAT_INPUTS) $(TOP_TIMING)/edges_ff.txt $(TOP_TIMING)/arrivals_ff.txt
	$(call top_session,flat,ff,hold,$@,$(TOP_FLAT) $(call top_edge,$*))

$(TOP_TIMING)/model_setup_%.txt: $(TOP_TIMING)/arrivals_ss.txt $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ss_early.lib \
  checks/top_timing.tcl
	$(call top_session,model,ss,setup,$@,$(call top_models,$(VIEWS)/$(TOP)_ss.lib,$(VIEWS)/$(TOP)_ss_early.lib) \
	  $(call top_edge,$*))

$(TOP_TIMING)/model_hold_%.txt: $(TOP_TIMING)/arrivals_ff.txt $(VIEWS)/$(TOP)_ff.lib $(VIEWS)/$(TOP)_ff_early.lib \
  checks/top_timing.tcl
	$(call top_session,model,ff,hold,$@,$(call top_models,$(VIEWS)/$(TOP)_ff.lib,$(VIEWS)/$(TOP)_ff_early.lib) \
	  $(call top_edge,$*))

# $(call top_run,MODEL SETUP SLACKS,EDGE)
top_run = --run $(1) $(TOP_TIMING)/model_hold_$(2).txt $(TOP_TIMING)/flat_setup_$(2).txt $(TOP_TIMING)/flat_hold_$(2).txt
top_compare = $(PYTHON) checks/top_timing.py compare --ports $(TOP_TIMING)/ports.txt --faults $(2) $(1)
TOP_SESSIONS = $(foreach edge,$(TOP_EDGES),$(foreach session,model_setup model_hold flat_setup flat_hold,\
  $(TOP_TIMING)/$(session)_$(edge).txt))

top_timing_compare: $(TOP_SESSIONS)
	$(call top_compare,$(foreach edge,$(TOP_EDGES),$(call top_run,$(TOP_TIMING)/model_setup_$(edge).txt,$(edge))),\
	  $(TOP_TIMING)/faults.txt) | tee $(TOP_TIMING)/result.txt

# A copy of the slow late model with the setup arcs of one command input
# 25 ps smaller must fail on that input, and on its group's worst slack if
# the input holds it, beyond whatever the unchanged model fails on. Both
# are timed with ideal edges.
TOP_TIMING_BAD = $(TOP_TIMING)/bad
TOP_BAD_MODELS = $(call top_models,$(TOP_TIMING_BAD)/smaller_setup.lib,$(VIEWS)/$(TOP)_ss_early.lib)
top_timing_compare_bad_case: $(foreach session,model_setup model_hold flat_setup flat_hold,$(TOP_TIMING)/$(session)_0_0.txt)
	@mkdir -p $(TOP_TIMING_BAD)
	$(PYTHON) tests/cases/top_timing_bad/bad_model.py write --model $(VIEWS)/$(TOP)_ss.lib --out $(TOP_TIMING_BAD)
	$(call top_session,model,ss,setup,$(TOP_TIMING_BAD)/model_setup_0_0.txt,$(TOP_BAD_MODELS) $(call top_edge,0_0))
	$(call top_compare,$(call top_run,$(TOP_TIMING)/model_setup_0_0.txt,0_0),$(TOP_TIMING_BAD)/reference_faults.txt) \
	  > /dev/null || true
	@if $(call top_compare,$(call top_run,$(TOP_TIMING_BAD)/model_setup_0_0.txt,0_0),$(TOP_TIMING_BAD)/faults.txt) \
	    > $(TOP_TIMING_BAD)/result.txt; then \
	  cat $(TOP_TIMING_BAD)/result.txt; echo "smaller_setup: the top timing comparison passed a bad model"; exit 1; fi
	$(PYTHON) tests/cases/top_timing_bad/bad_model.py expect --out $(TOP_TIMING_BAD) \
	  --reference $(TOP_TIMING_BAD)/reference_faults.txt --result $(TOP_TIMING_BAD)/faults.txt
