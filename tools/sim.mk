# ============================================================================
# sim.mk
# Testbench runs in Verilator and in Poppy
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
BENCH_BUILD   ?= build/bench
BENCH_DESIGN  ?= designs/acl_top.json
BENCH_TOP     := acl_tb
BENCH_PERIOD  := 1
BENCH_SEED    ?= 1
BENCH_PYTHON  ?= python3
FLOW_HOME     ?= /opt/orfs/flow

# The design description lists the RTL and the bench, the sign-off
# configuration the SRAM models.
bench_list     = $(shell $(BENCH_PYTHON) -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print(' '.join($(1)))")
BENCH_RTL     := $(call bench_list,d['files'])
BENCH_TB      := $(call bench_list,d['bench']['files'])
BENCH_MODELS  := $(sort $(wildcard models/*.sv))
BENCH_CELLS   := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                   asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# One word per run, plusargs joined by commas, as the sign-off names them
BENCH_RUNS    ?= $(shell $(BENCH_PYTHON) -c "import json; d = json.load(open('$(BENCH_DESIGN)')); \
                   print(' '.join(','.join(a.lstrip('+') for a in p.split()) for p in d['bench']['plusargs']))")
comma         := ,
bench_args     = $(addprefix +,$(subst $(comma), ,$(1))) +period_ns=$(BENCH_PERIOD)

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------
VERILATOR       ?= verilator
VERILATOR_FLAGS := --binary --timing -j 2 --top-module $(BENCH_TOP) --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
                   --x-assign unique --x-initial unique
VERILATOR_RUN   := +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED)

# $(1) build folder, $(2) sources
define bench_verilator_build
	@mkdir -p $(1)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(1) $(addprefix -v ,$(BENCH_CELLS)) $(2) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; exit 1; }
endef

# $(1) binary, $(2) log folder. A run passes on a last line of BENCH PASS,
# with the simulator's own closing lines set aside, and no BENCH FAIL.
define bench_run_all
	@mkdir -p $(2)
	@failed=0; started=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "$$run" | sed 's/^/+/; s/,/ +/g'); \
	  log=$(2)/$$run.log; \
	  begin=$$(date +%s.%N); \
	  $(1) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  last=$$(grep -v '^- \|^\[' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'PASS  %-24s %6.2f s\n' $$run $$seconds; \
	  else \
	    printf 'FAIL  %-24s %6.2f s  %s\n' $$run $$seconds $$log; failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/      /'; \
	done; \
	printf 'total %.2f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$started" | bc) $$failed; \
	test $$failed -eq 0
endef

.PHONY: bench bench-build bench-rps32 bench-sim bench-log

bench-build: $(BENCH_BUILD)/verilator/V$(BENCH_TOP)

$(BENCH_BUILD)/verilator/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_DESIGN)
	$(call bench_verilator_build,$(@D),$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB))

bench: bench-build
	$(call bench_run_all,$(BENCH_BUILD)/verilator/V$(BENCH_TOP) $(VERILATOR_RUN),$(BENCH_BUILD)/logs)

# ----------------------------------------------------------------------------
# Smallest slice size
# ----------------------------------------------------------------------------
# The sign-off bench cannot override parameters, so a copy of the package with
# 32 rules per slice stands in for the original.
BENCH_RPS32     := $(BENCH_BUILD)/rps32
BENCH_PACKAGE   := rtl/common/acl_pkg.sv

$(BENCH_RPS32)/acl_pkg.sv: $(BENCH_PACKAGE)
	@mkdir -p $(@D)
	sed 's/\(parameter int RULES_PER_SLICE *= *\)64;/\132;/' $< > $@
	grep -q 'parameter int RULES_PER_SLICE *= *32;' $@ || { echo "RULES_PER_SLICE not found in $<"; exit 1; }

$(BENCH_RPS32)/verilator/V$(BENCH_TOP): $(BENCH_RPS32)/acl_pkg.sv $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	$(call bench_verilator_build,$(@D),$(BENCH_RPS32)/acl_pkg.sv $(filter-out $(BENCH_PACKAGE),$(BENCH_RTL)) \
	  $(BENCH_MODELS) $(BENCH_TB))

bench-rps32: $(BENCH_RPS32)/verilator/V$(BENCH_TOP)
	$(call bench_run_all,$< $(VERILATOR_RUN),$(BENCH_RPS32)/logs)

# ----------------------------------------------------------------------------
# Poppy
# ----------------------------------------------------------------------------
POPPY          ?= poppy
POPPY_FLAGS    := --top $(BENCH_TOP) --seed $(BENCH_SEED) --timescale 1ns/1ps --threads 1 --build-threads 2 \
                  --cache $(BENCH_BUILD)/poppy/cache

$(BENCH_BUILD)/poppy/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_DESIGN)
	@mkdir -p $(@D)
	printf '%s\n' $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $@

bench-sim: $(BENCH_BUILD)/poppy/files.f
	$(call bench_run_all,$(POPPY) sim -f $< $(POPPY_FLAGS),$(BENCH_BUILD)/poppy/logs)

# ----------------------------------------------------------------------------
# Transaction logs for the reference model
# ----------------------------------------------------------------------------
# Each run prints its transfers with +log; the log of run R lands in
# $(BENCH_BUILD)/txn/R.log.
bench-log: bench-build
	@mkdir -p $(BENCH_BUILD)/txn
	@for run in $(BENCH_RUNS); do \
	  args=$$(echo "$$run" | sed 's/^/+/; s/,/ +/g'); \
	  $(BENCH_BUILD)/verilator/V$(BENCH_TOP) $(VERILATOR_RUN) $$args +log +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_BUILD)/txn/$$run.log 2>&1; \
	  echo "$(BENCH_BUILD)/txn/$$run.log: $$(grep -c '^TXN' $(BENCH_BUILD)/txn/$$run.log) transactions"; \
	done
