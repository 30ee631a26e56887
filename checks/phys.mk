# PHYSICAL CHECKS ON THE FINISHED BLOCK
PHYS_BUILD   ?= build/checks_phys
PHYS_THREADS ?= 2
PHYS_FINAL   ?= $(FLOW_BUILD)/port_eco
PHYS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(subst VT,,$(VT_LIST)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
PHYS_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(PHYS_THREADS) -exit
PHYS_ODB_PYTHON = $(OPENROAD_PYTHON)
PHYS_QUIET = { grep -v '^\[INFO ODB\|ORD-0039' || true; }
export OPENROAD PHYS_THREADS

.PHONY: clock_tree_check clock_tree_check_bad_case dfm_rules dfm_rules_bad_case block_figures block_figures_bad_case \
  base_layers_check base_layers_check_bad_case

# CLOCK TREE
# One OpenROAD session per corner. CLOCK_SPEF replaces extraction when given.
CLOCK_DB   ?= $(PHYS_FINAL)/$(TOP).odb
CLOCK_SDC  ?= $(SDC_FUNC)
CLOCK_SPEF ?=
CLOCK_PARASITICS ?= $(if $(CLOCK_SPEF),spef,extract)
CLOCK_OUT  ?= $(PHYS_BUILD)/clock_tree
export CLOCK_SPEF CLOCK_PARASITICS

clock_tree_check:
	@checks/clock_tree_check.sh $(CLOCK_DB) $(CLOCK_SDC) $(CLOCK_OUT)

# Each case is routed from its netlist and must fail on its own figure at
# both corners: skew.v on skew, insertion.v on insertion delay.
CLOCK_BAD = tests/cases/clock_bad
clock_tree_check_bad_case:
	@mkdir -p $(PHYS_BUILD)/clock_bad
	@for case in skew insertion; do \
	  CASE_NETLIST=$(CLOCK_BAD)/$$case.v CASE_DB=$(PHYS_BUILD)/clock_bad/$$case.odb \
	    $(PHYS_OPENROAD) $(CLOCK_BAD)/route_case.tcl > $(PHYS_BUILD)/clock_bad/$$case.route.log 2>&1 \
	    || { echo "$$case: routing the case failed"; exit 1; }; \
	  echo "case $$case"; \
	  if CLOCK_SPEF= CLOCK_PARASITICS=extract checks/clock_tree_check.sh $(PHYS_BUILD)/clock_bad/$$case.odb \
	    $(CLOCK_BAD)/clock_bad.sdc $(PHYS_BUILD)/clock_bad/$$case; then \
	    echo "$$case: the clock tree check passed a bad tree"; exit 1; fi; \
	  for corner in ss ff; do \
	    table=$(PHYS_BUILD)/clock_bad/$$case/clock_tree_$$corner.txt; \
	    if grep -q "not checked:" $$table; then echo "$$case $$corner: failed for another reason"; exit 1; fi; \
	    awk -v kind=$$case '$$1 == "core_clk" && $$NF == "FAIL" && (kind == "skew" ? $$6 > $$7 : $$8 > $$9) {found = 1} \
	      END {exit !found}' $$table || { echo "$$case $$corner: no $$case failure in the table"; exit 1; }; \
	  done; \
	done
	@spef=$(PHYS_BUILD)/clock_bad/skew/extracted.spef; \
	  id=$$(awk '$$2 == "delay_net_4" {print $$1}' $$spef); \
	  [ -n "$$id" ] || { echo "missing clock net case: delay_net_4 is not in the SPEF name map"; exit 1; }; \
	  awk -v id=$$id '$$1 == "*D_NET" && $$2 == id {skip = 1} !skip {print} skip && /^\*END/ {skip = 0}' $$spef \
	    > $(PHYS_BUILD)/clock_bad/missing_clock_net.spef; \
	  count='$$1 == "*D_NET" && $$2 == id {n++} END {print n + 0}'; \
	  if [ $$(awk -v id=$$id "$$count" $$spef) != 1 ] \
	    || [ $$(awk -v id=$$id "$$count" $(PHYS_BUILD)/clock_bad/missing_clock_net.spef) != 0 ]; then \
	    echo "missing clock net case: delay_net_4 was not cut from the extracted SPEF"; exit 1; fi
	@echo "case missing clock net"
	@if CLOCK_SPEF=$(PHYS_BUILD)/clock_bad/missing_clock_net.spef CLOCK_PARASITICS=spef checks/clock_tree_check.sh \
	  $(PHYS_BUILD)/clock_bad/skew.odb $(CLOCK_BAD)/clock_bad.sdc $(PHYS_BUILD)/clock_bad/missing; then \
	  echo "missing clock net: the clock tree check passed a SPEF without a clock net"; exit 1; fi
	@for corner in ss ff; do \
	  grep -q "not checked: .*clock drivers without full parasitics, e.g. delay_4/Y" \
	    $(PHYS_BUILD)/clock_bad/missing/clock_tree_$$corner.txt \
	    || { echo "missing clock net $$corner: delay_4/Y not named"; exit 1; }; \
	done
	@echo "clock tree check bad case: PASS (each case failed on its own figure at SS and FF, and on the missing clock net)"

# DFM RULES
# The report is written beside the finished layout for the hand-off. The
# global-route guides only sort the rule 1 violations by cause, and the
# report says when they were not read. Nets that the repair stage or the ECO
# routed again have newer guides than these.
DFM_DEF    ?= $(PHYS_FINAL)/$(TOP).def
DFM_TRUNKS ?= $(PHYS_FINAL)/trunk_nets.txt
DFM_GUIDES ?= $(FLOW_BUILD)/grt/$(TOP).guide
DFM_REPORT ?= $(PHYS_FINAL)/dfm_rules.rpt
DFM_RULES  ?= $(FLOW_BUILD)/dfm

# $(call dfm_rules_run,DEF,REPORT,TRUNK_LIST,GUIDES)
dfm_rules_run = $(PHYS_ODB_PYTHON) checks/dfm_rules.py --def $(1) --lef $(PHYS_LEFS) \
  $(if $(wildcard $(3)),--trunks $(3)) $(if $(4),--guides $(4)) --reserved $(DFM_RULES)/reserved_m7.json \
  --padded $(DFM_RULES)/padded_cells.txt --report $(2) | $(PHYS_QUIET)

dfm_rules:
	@$(call dfm_rules_run,$(DFM_DEF),$(DFM_REPORT),$(DFM_TRUNKS),$(wildcard $(DFM_GUIDES)))

# The case breaks each rule in a known number of places (see its README),
# and the check must find exactly those.
dfm_rules_bad_case: dfm_causes_bad_case
	@mkdir -p $(PHYS_BUILD)
	@if $(call dfm_rules_run,tests/cases/dfm_bad/dfm_bad.def,$(PHYS_BUILD)/dfm_bad.rpt,); then \
	  echo "the DFM rule check passed a bad layout"; exit 1; fi
	@for expected in "1 4" "2 5" "3 1"; do \
	  set -- $$expected; \
	  awk -v rule=$$1 -v count=$$2 '$$1 == rule && $$2 == count && $$3 == 0 && $$4 == "FAIL" {found = 1} END {exit !found}' \
	    $(PHYS_BUILD)/dfm_bad.rpt || { echo "rule $$1: expected $$2 violations"; exit 1; }; \
	done
	@if grep -q "not checked:" $(PHYS_BUILD)/dfm_bad.rpt; then echo "a rule failed for another reason"; exit 1; fi
	@if $(call dfm_rules_run,tests/cases/dfm_bad/unclassified_clock.def,$(PHYS_BUILD)/dfm_unclassified.rpt,); then \
	  echo "the DFM rule check passed two unclassified clock nets"; exit 1; fi
	@awk '$$1 == 1 && $$2 == 2 && $$3 == 0 && $$4 == "FAIL" && /2 unclassified/ {rule1 = 1} \
	  $$1 == 2 && $$4 == "PASS" {rule2 = 1} $$1 == 3 && $$4 == "PASS" {rule3 = 1} END {exit !(rule1 && rule2 && rule3)}' \
	  $(PHYS_BUILD)/dfm_unclassified.rpt || { echo "unclassified clock case: expected rule 1 alone to fail, on 2 nets"; exit 1; }
	@echo "DFM rule bad case: PASS (4, 5 and 1 violations found as placed, 2 unclassified clock nets, causes sorted)"

# One failing trunk run of each cause. With the guides each class holds one
# run, without them the off-guide run counts as other, and a guide file that
# does not exist stops rule 1.
DFM_CAUSES = tests/cases/dfm_bad/trunk_causes
DFM_CAUSES_OUT = $(PHYS_BUILD)/dfm_causes
# $(call dfm_causes_table,CLASS,TITLE,SHAPES,VIAS,REPORT)
dfm_causes_table = grep -Eq '^    $(1)  $(2) +$(3) +$(4) +[0-9.]+$$' $(5) \
  || { echo "$(5): expected $(3) shapes, $(4) of them vias, in class $(1)"; exit 1; }

.PHONY: dfm_causes_bad_case
dfm_causes_bad_case:
	@mkdir -p $(DFM_CAUSES_OUT) && rm -f $(DFM_CAUSES_OUT)/no_such.guide
	@if $(call dfm_rules_run,$(DFM_CAUSES).def,$(DFM_CAUSES_OUT)/guides.rpt,,$(DFM_CAUSES).guide) > /dev/null; then \
	  echo "the DFM rule check passed five trunk shapes below M6"; exit 1; fi
	@if $(call dfm_rules_run,$(DFM_CAUSES).def,$(DFM_CAUSES_OUT)/no_guides.rpt,) > /dev/null; then \
	  echo "the DFM rule check passed five trunk shapes below M6"; exit 1; fi
	@for report in guides no_guides; do \
	  awk '$$1 == 1 && $$2 == 5 && $$3 == 0 && $$4 == "FAIL" {rule1 = 1} $$1 == 2 && $$4 == "PASS" {rule2 = 1} \
	    $$1 == 3 && $$4 == "PASS" {rule3 = 1} END {exit !(rule1 && rule2 && rule3)}' $(DFM_CAUSES_OUT)/$$report.rpt \
	    || { echo "causes case, $$report: expected rule 1 alone to fail, on 5 shapes"; exit 1; }; \
	  if grep -q "not checked:" $(DFM_CAUSES_OUT)/$$report.rpt; then echo "causes case, $$report: a rule failed for another reason"; exit 1; fi; \
	done
	@$(call dfm_causes_table,a,pin jog,2,1,$(DFM_CAUSES_OUT)/guides.rpt)
	@$(call dfm_causes_table,b,off-guide run,1,0,$(DFM_CAUSES_OUT)/guides.rpt)
	@$(call dfm_causes_table,c,under a stack group,1,0,$(DFM_CAUSES_OUT)/guides.rpt)
	@$(call dfm_causes_table,d,other,1,0,$(DFM_CAUSES_OUT)/guides.rpt)
	@$(call dfm_causes_table,a,pin jog,2,1,$(DFM_CAUSES_OUT)/no_guides.rpt)
	@grep -Eq '^    b  off-guide run +not judged' $(DFM_CAUSES_OUT)/no_guides.rpt \
	  || { echo "causes case without guides: class b is not reported as not judged"; exit 1; }
	@$(call dfm_causes_table,c,under a stack group,1,0,$(DFM_CAUSES_OUT)/no_guides.rpt)
	@$(call dfm_causes_table,d,other,2,0,$(DFM_CAUSES_OUT)/no_guides.rpt)
	@if $(call dfm_rules_run,$(DFM_CAUSES).def,$(DFM_CAUSES_OUT)/missing_guides.rpt,,$(DFM_CAUSES_OUT)/no_such.guide) \
	  > /dev/null; then echo "the DFM rule check passed without its guide file"; exit 1; fi
	@awk '$$1 == 1 && $$3 == 1 && $$4 == "FAIL" {rule1 = 1} /not checked: guides: no guide file/ {named = 1} \
	  END {exit !(rule1 && named)}' $(DFM_CAUSES_OUT)/missing_guides.rpt \
	  || { echo "causes case: a missing guide file was not an error of rule 1"; exit 1; }
	@echo "case trunk causes: each class as placed with guides, class b not judged without, missing guides an error"

# UTILIZATION AND SLVT SHARE
FIGURES_START ?= $(FLOW_BUILD)/floorplan/$(TOP).odb
FIGURES_FINAL ?= $(PHYS_FINAL)/$(TOP).odb

# $(call block_figures_run,START,FINAL)
block_figures_run = $(PHYS_ODB_PYTHON) checks/block_figures.py --start $(1) --final $(2) \
  --settings flow/floorplan_targets.json | $(PHYS_QUIET)

block_figures:
	@$(call block_figures_run,$(FIGURES_START),$(FIGURES_FINAL))

# A small L with four cells, three of them SLVT: both figures must fail.
block_figures_bad_case:
	@mkdir -p $(PHYS_BUILD)
	@CASE_NETLIST=tests/cases/figures_bad/figures_bad.v CASE_DB=$(PHYS_BUILD)/figures_bad.odb \
	  $(PHYS_OPENROAD) tests/cases/figures_bad/make_block.tcl > $(PHYS_BUILD)/figures_bad.log 2>&1 \
	  || { echo "building the case failed"; exit 1; }
	@if $(call block_figures_run,$(PHYS_BUILD)/figures_bad.odb,$(PHYS_BUILD)/figures_bad.odb) \
	  > $(PHYS_BUILD)/figures_bad.out; then cat $(PHYS_BUILD)/figures_bad.out; \
	  echo "the figures check passed a bad block"; exit 1; fi
	@cat $(PHYS_BUILD)/figures_bad.out
	@grep -q "^utilization at the start .* FAIL " $(PHYS_BUILD)/figures_bad.out \
	  && grep -q "^SLVT share of cells .* FAIL " $(PHYS_BUILD)/figures_bad.out \
	  && ! grep -q "not checked:" $(PHYS_BUILD)/figures_bad.out \
	  || { echo "a figure failed for another reason"; exit 1; }
	@echo "block figures bad case: PASS (utilization and SLVT share both failed)"

# BASE LAYERS AROUND THE PIN BUFFERS
# The final block's stream against the marker stage's, on every layer that
# is not a metal or a via. Only placements inside the boxes of the cells
# that the pin buffer stage added or removed may differ. The marker stage's
# stream of the release is named by its checksum. A cell's layout reaches
# past its LEF box by up to 0.048 um (FILLERxp5 on its east side, 0.022 um
# at the rails), so the boxes are taken 0.05 um larger.
BASE_BEFORE ?= $(FLOW_BUILD)/marker_eco/$(TOP).gds
BASE_AFTER  ?= $(PHYS_FINAL)/$(TOP).gds
BASE_ECO_CELLS ?= $(FLOW_BUILD)/port_eco/eco_cells.txt
MARKER_STAGE_GDS_SHA256 = 642828f762e722d49b7b17f6f9c3bbc42a54509c4b77e6e1752d2a9c18866a43

# $(call base_layers_run,BEFORE,AFTER,REPORT)
base_layers_run = $(KLAYOUT_PYTHON) checks/base_layers.py --before $(1) --after $(2) \
  --before-sha256 $(MARKER_STAGE_GDS_SHA256) --eco-cells $(BASE_ECO_CELLS) --margin 0.05 --report $(3)

base_layers_check:
	@mkdir -p $(PHYS_BUILD)
	@$(call base_layers_run,$(BASE_BEFORE),$(BASE_AFTER),$(PHYS_BUILD)/base_layers.rpt)

# The repaired block with one register moved east by one site: the check
# must fail and name that register.
BASE_BAD = $(PHYS_BUILD)/base_layers_bad
base_layers_check_bad_case:
	@mkdir -p $(BASE_BAD)
	$(KLAYOUT_PYTHON) tests/cases/base_layers_bad/move_cell.py --gds $(BASE_AFTER) --out $(BASE_BAD)/moved.gds \
	  > $(BASE_BAD)/moved.txt
	@if $(call base_layers_run,$(BASE_BEFORE),$(BASE_BAD)/moved.gds,$(BASE_BAD)/base_layers.rpt) > /dev/null; then \
	  echo "the base layer check passed a moved cell"; exit 1; fi
	@grep -qF "only before: $$(cat $(BASE_BAD)/moved.txt)" $(BASE_BAD)/base_layers.rpt \
	  || { cat $(BASE_BAD)/base_layers.rpt; echo "the moved register $$(cat $(BASE_BAD)/moved.txt) is not named"; exit 1; }
	@if grep -q "not checked:" $(BASE_BAD)/base_layers.rpt; then echo "the check failed for another reason"; exit 1; fi
	@echo "base layer check bad case: PASS (failed on $$(grep -c DIFFERENT $(BASE_BAD)/base_layers.rpt) layers, the moved $$(cat $(BASE_BAD)/moved.txt) named)"

# DRC WINDOWS THE SIGN-OFF'S DRAWS DO NOT REACH
# The sign-off runs its deck on a sample of the die's windows in each draw.
# The windows that none of the recorded draws reached, and that hold cells
# or signal metal, get the flow's KLayout deck, and every rule that it
# reports there must be one that the draws report as stock on this block.
DRC_DRAWS ?= build/signoff/zrr $(sort $(wildcard build/signoff/drc/seed_*))
DRC_WINDOWS = build/signoff/drc
# $(call drc_window_deck,GDS)
drc_window_deck = $(KLAYOUT_PYTHON) flow/drc_window_deck.py --gds $(1) \
  --deck $(PLATFORM_DIR)/drc/asap7.lydrc --contents $(DRC_WINDOWS)/window_contents.txt \
  --drawn $(DRC_WINDOWS)/drawn.txt --stock $(addsuffix /drc/violations.txt,$(DRC_DRAWS))

.PHONY: drc_window_deck drc_window_deck_bad_case
drc_window_deck:
	@mkdir -p $(DRC_WINDOWS)
	$(OPENROAD_PYTHON) flow/drc_window_contents.py --db $(PHYS_FINAL)/$(TOP).odb \
	  --out $(DRC_WINDOWS)/window_contents.txt | $(PHYS_QUIET)
	$(KLAYOUT_PYTHON) flow/drc_windows.py --runs $(DRC_DRAWS) --die-windows 696 \
	  --contents $(DRC_WINDOWS)/window_contents.txt --drawn $(DRC_WINDOWS)/drawn.txt | tee $(DRC_WINDOWS)/windows.txt
	$(call drc_window_deck,$(PHYS_FINAL)/$(TOP).gds) --out $(DRC_WINDOWS)/deck --processes $(PHYS_THREADS)

# One window with an M2 bar 0.010 um beside a wire: the stand-in must fail
# on it and name a rule beyond the stock ones.
DRC_WINDOW_BAD = $(DRC_WINDOWS)/bad
drc_window_deck_bad_case:
	@mkdir -p $(DRC_WINDOW_BAD)
	$(KLAYOUT_PYTHON) tests/cases/drc_windows_bad/plant.py --gds $(PHYS_FINAL)/$(TOP).gds --window 0,0 \
	  --out $(DRC_WINDOW_BAD)/planted.gds
	@if $(call drc_window_deck,$(DRC_WINDOW_BAD)/planted.gds) \
	  --out $(DRC_WINDOW_BAD)/deck --processes 1 --only 0,0 > /dev/null; then \
	  cat $(DRC_WINDOW_BAD)/deck/result.txt; echo "the DRC window stand-in passed a planted M2 spacing fault"; exit 1; fi
	@grep -q "^0,0 .*BEYOND STOCK: .*M2" $(DRC_WINDOW_BAD)/deck/result.txt \
	  || { cat $(DRC_WINDOW_BAD)/deck/result.txt; echo "the planted fault is not named"; exit 1; }
	@grep "BEYOND STOCK" $(DRC_WINDOW_BAD)/deck/result.txt
	@echo "drc window deck bad case: PASS (the planted M2 fault failed the window)"
