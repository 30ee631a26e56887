# BENCH AT TWO TO FOUR LANES
# The sign-off's bench drives the delivered build of one lane. These runs
# build the same environment around zrr with LOOKUP_PIPES of 2, 3 and 4 and
# run the lanes case that the reference model writes for each count.
LANES_BUILD   ?= build/bench_lanes
LANES_THREADS ?= 2
LANES_COUNTS  ?= 2 3 4
LANES_BENCH = tb/zrr_tb_pkg.sv tb/zrr_tb_lane.sv tb/zrr_tb_ready.sv tb/zrr_tb_buffer.sv tb/zrr_tb_ahb.sv \
  tb/zrr_tb_scoreboard.sv tb/zrr_tb_env.sv tb/zrr_lanes_tb.sv
LANES_MODELS = $(sort $(wildcard sim/*.v))

.PHONY: bench_lanes bench_lanes_bad_case

# $(call lanes_run,RTL_DIR,WORK_DIR,LANES)
# A run passes when its last line before Verilator's report is BENCH PASS.
define lanes_run
	@mkdir -p $(2)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(LANES_THREADS) --build-jobs $(LANES_THREADS) \
	  --top-module zrr_lanes_tb -GP=$(3) -Itb -Mdir $(2)/obj -o lanes_tb \
	  $(sort $(wildcard $(1)/*.sv)) $(LANES_MODELS) $(LANES_BENCH) > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; echo "lanes $(3): the build failed"; exit 1; }
	$(2)/obj/lanes_tb +test=lanes$(3) +verilator+seed+1 > $(2)/run.log 2>&1 || true
	@grep -E '^(test|checks|cmd_ready|AHB:)' $(2)/run.log || true
	@if [ "$$(grep -v '^- ' $(2)/run.log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/run.log; then \
	  echo "lanes $(3): BENCH PASS"; else \
	  grep -m 5 -E 'Error|BENCH FAIL' $(2)/run.log; echo "lanes $(3): FAIL"; exit 1; fi
endef

bench_lanes:
	@status=0; for lanes in $(LANES_COUNTS); do \
	  $(MAKE) --no-print-directory bench_lanes_$$lanes || status=1; done; exit $$status

bench_lanes_%:
	$(call lanes_run,rtl,$(LANES_BUILD)/$*,$*)

# The bad case is the RTL with the payload bank's output left undriven in the
# builds of one half per pipeline. The four-lane run must build, run and fail
# on a check of the bench.
bench_lanes_bad_case:
	@rm -rf $(LANES_BUILD)/bad && mkdir -p $(LANES_BUILD)/bad/rtl
	@cp rtl/*.sv $(LANES_BUILD)/bad/rtl/
	patch -s -p1 -d $(LANES_BUILD)/bad < tests/cases/lanes_bad/payload_half.patch
	@if $(MAKE) --no-print-directory lanes_bad_run; then \
	  echo "the lanes bench passed the bad RTL"; exit 1; fi
	@test -x $(LANES_BUILD)/bad/4/obj/lanes_tb || { echo "the bad RTL did not build"; exit 1; }
	@grep -q 'Assertion failed in zrr_lanes_tb.u_env' $(LANES_BUILD)/bad/4/run.log \
	  || { echo "the bad RTL failed, but on no check of the bench"; exit 1; }
	@echo "bench_lanes_bad_case: the four-lane run failed on the bad RTL as it should"

.PHONY: lanes_bad_run
lanes_bad_run:
	$(call lanes_run,$(LANES_BUILD)/bad/rtl,$(LANES_BUILD)/bad/4,4)
