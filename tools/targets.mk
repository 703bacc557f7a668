# ============================================================================
# targets.mk
# Project scripts for targets that sign-off does not measure
# ============================================================================

TARGETS_OUT     := $(BUILD)/targets
TARGETS_THREADS := 2
TARGETS_TIMEOUT := 1200
TARGETS_SCRIPTS := $(PROJECT)/tests/targets

# The routed levels as the flow leaves them. Point these at a copy to
# measure one layout while the flow rewrites its results.
TARGETS_SLICE_RESULTS  ?= $(acl_slice_RESULTS)
TARGETS_TOP_RESULTS    ?= $(acl_top_RESULTS)
TARGETS_SLICE_ABSTRACT ?= $(SLICE_ABSTRACT)
TARGETS_SLICE_SPEF     ?= $(TARGETS_SLICE_RESULTS)/6_final.spef
TARGETS_SHIFT_SDC      ?= $(PROJECT)/sdc/acl_top_shift.sdc
TARGETS_SCOPE          ?= shift_activity_tb/dut
TARGETS_SIGNOFF_CONFIG ?= $(PROJECT)/signoff/acl_top.toml
TARGETS_LIBERTY_LEFS    = $(filter-out %asap7_tech_1x_201209.lef,$(CELL_LEFS))

# Each run leaves NAME.log, and its TARGET and FIGURE lines in NAME.txt.
# A session past its time limit is killed and fails.
# $(1) name, $(2) command
targets_run = mkdir -p $(dir $(TARGETS_OUT)/$(1)); \
  timeout $(TARGETS_TIMEOUT) $(2) > $(TARGETS_OUT)/$(1).log 2>&1; status=$$?; \
  grep -E '^(TARGET|FIGURE)' $(TARGETS_OUT)/$(1).log > $(TARGETS_OUT)/$(1).txt; \
  grep -E '^TARGET' $(TARGETS_OUT)/$(1).txt; \
  if [ $$status -ne 0 ] && ! grep -qE '^TARGET .*(FAIL|ERROR)' $(TARGETS_OUT)/$(1).txt; then \
    echo "TARGET ERROR $(1) exited $$status, see $(TARGETS_OUT)/$(1).log"; \
  fi; test $$status -eq 0

# $(1) script, $(2) settings
targets_router = env PROJECT=$(PROJECT) PLATFORM_DIR=$(PLATFORM_DIR) \
  SLICE_NETLIST=$(TARGETS_SLICE_RESULTS)/6_final.v TOP_NETLIST=$(TARGETS_TOP_RESULTS)/6_final.v \
  SLICE_SPEF=$(TARGETS_SLICE_SPEF) TOP_SPEF=$(TARGETS_TOP_RESULTS)/6_final.spef $(2) \
  $(ROUTER_EXE) -exit -no_init -threads $(TARGETS_THREADS) $(TARGETS_SCRIPTS)/$(1)

.PHONY: targets targets-bad floorplan-targets shift-phases scan-chains cell-mix flat-timing \
        shift-activity shift-power sram-accesses sram-power

# Every script runs, and the summary counts those that missed or failed.
TARGETS_ALL := floorplan-targets shift-phases scan-chains cell-mix flat-timing shift-power sram-power
targets:
	@failed=0; for target in $(TARGETS_ALL); do \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); done; \
	echo "$$(( $(words $(TARGETS_ALL)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The router writes the slice floorplan as DEF, which OpenROAD reads.
floorplan_targets = $(OPENROAD) -python -exit $(TARGETS_SCRIPTS)/floorplan_targets.py \
  --slice-config $(acl_slice_CONFIG) --top-config $(acl_top_CONFIG) \
  --slice-floorplan $(TARGETS_OUT)/floorplan/2_floorplan.def --top-final $(TARGETS_TOP_RESULTS)/6_final.def \
  --slice-lefs $(acl_slice_LEFS) \
  --top-lefs $(filter-out %/acl_slice.lef,$(acl_top_LEFS)) $(TARGETS_SLICE_ABSTRACT)/acl_slice.lef

$(TARGETS_OUT)/floorplan/2_floorplan.def: $(TARGETS_SLICE_RESULTS)/2_floorplan.odb
	mkdir -p $(@D)
	env RESULTS=$(TARGETS_SLICE_RESULTS) STAGE=2_floorplan OUT=$(@D) \
	  $(ROUTER_EXE) -exit -no_init -threads $(TARGETS_THREADS) $(PROJECT)/flow/write_def.tcl \
	  > $(@D)/write_def.log 2>&1

floorplan-targets: $(TARGETS_OUT)/floorplan/2_floorplan.def
	@$(call targets_run,floorplan/targets,$(floorplan_targets))

# ----------------------------------------------------------------------------
# Shift phases and flat timing
# ----------------------------------------------------------------------------
shift-phases:
	@failed=0; for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  ($(call targets_run,phases/shift_phases_$$corner,$(call targets_router,shift_phases.tcl,\
	    FLAT_LIBS="$$libs" MODE_SDC=$(TARGETS_SHIFT_SDC)))) || failed=1; \
	done; test $$failed -eq 0

FLAT_MODES := func shift capture mbist
flat-timing:
	@failed=0; for mode in $(FLAT_MODES); do for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  ($(call targets_run,flat/flat_$${mode}_$$corner,$(call targets_router,flat_timing.tcl,\
	    FLAT_LIBS="$$libs" MODE_SDC=$(PROJECT)/sdc/acl_top_$$mode.sdc FLAT_MODE=$$mode \
	    FLAT_CORNER=$$corner FLAT_OUT=$(TARGETS_OUT)/flat))) || failed=1; \
	done; done; test $$failed -eq 0

# ----------------------------------------------------------------------------
# Chains and cell mix
# ----------------------------------------------------------------------------
scan-chains:
	@$(call targets_run,chains/scan_chains,$(PYTHON) $(TARGETS_SCRIPTS)/scan_chains.py \
	  --slice $(TARGETS_SLICE_RESULTS)/6_final.v --top $(TARGETS_TOP_RESULTS)/6_final.v \
	  --lefs $(TARGETS_LIBERTY_LEFS) --chains $(shell echo $$(($(SLICES) * $(SLICE_CHAINS) + $(TOP_CHAINS)))) \
	  $(TARGETS_CHAIN_OPTIONS))

cell-mix:
	@$(call targets_run,cells/cell_mix,$(PYTHON) $(TARGETS_SCRIPTS)/cell_mix.py \
	  --level acl_slice $(TARGETS_SLICE_RESULTS)/6_final.v --level acl_top $(TARGETS_TOP_RESULTS)/6_final.v \
	  --lefs $(TARGETS_LIBERTY_LEFS) --hold-budget acl_slice 300)

# ----------------------------------------------------------------------------
# Shift power and drop
# ----------------------------------------------------------------------------
# The simulator runs the routed netlists in shift mode with cell models
# written from the typical Liberty files, and dumps the last cycles.
ACTIVITY     := $(TARGETS_OUT)/activity
ACTIVITY_VCD := $(ACTIVITY)/shift_activity.vcd
shift-activity:
	@mkdir -p $(ACTIVITY)
	$(PYTHON) tests/gates/cell_models.py --out $(ACTIVITY)/cells.v $(call corner_libs,TT) > $(ACTIVITY)/cells.log
	printf '%s\n' $(ACTIVITY)/cells.v $(abspath $(sort $(wildcard models/*.sv)) rtl/common/acl_pkg.sv) \
	  $(TARGETS_SLICE_RESULTS)/6_final.v $(TARGETS_TOP_RESULTS)/6_final.v \
	  $(TARGETS_SCRIPTS)/shift_activity_tb.sv > $(ACTIVITY)/files.f
	cd $(ACTIVITY) && rm -f shift_activity.vcd && timeout $(TARGETS_TIMEOUT) poppy sim --top shift_activity_tb \
	  --seed 1 --threads 1 --build-threads $(TARGETS_THREADS) -f files.f +fill=700 +cycles=100 > sim.log 2>&1
	grep -q '0 scan outputs unknown' $(ACTIVITY)/sim.log
	test -s $(ACTIVITY_VCD)

POWER_LIBS_SLICE = $(call corner_libs,TT) $(LIB_DIR)/fakeram_256x128.lib
POWER_LIBS_TOP   = $(call corner_libs,TT) $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x256.lib \
                   $(TARGETS_SLICE_ABSTRACT)/acl_slice_typical.lib
SLICE_SCOPES     = $(foreach slice,0 1 2 3,$(TARGETS_SCOPE)/u_slice$(slice))

shift-power: shift-activity
	@mkdir -p $(TARGETS_OUT)/power
	@$(PYTHON) flow/bumps.py $(TARGETS_TOP_RESULTS)/6_final.def > $(TARGETS_OUT)/power/bumps.toml
	@failed=0; \
	($(call targets_run,power/acl_slice,env POWER_LEVEL=acl_slice POWER_OUT=$(TARGETS_OUT)/power \
	  POWER_LIBS="$(POWER_LIBS_SLICE)" POWER_DB=$(TARGETS_SLICE_RESULTS)/6_final.odb \
	  POWER_SPEF=$(TARGETS_SLICE_SPEF) POWER_SDC=$(PROJECT)/sdc/acl_slice_shift.sdc \
	  POWER_VCD=$(ACTIVITY_VCD) POWER_SCOPES="$(SLICE_SCOPES)" \
	  $(ROUTER_EXE) -exit -no_init -threads $(TARGETS_THREADS) $(TARGETS_SCRIPTS)/shift_power.tcl)) || failed=1; \
	slice_mw=$$(sed -n 's/^FIGURE shift_power_acl_slice \([0-9.]*\) mW.*/\1/p' $(TARGETS_OUT)/power/acl_slice.txt \
	  | sort -g | tail -n 1); \
	($(call targets_run,power/acl_top,env POWER_LEVEL=acl_top POWER_OUT=$(TARGETS_OUT)/power \
	  POWER_LIBS="$(POWER_LIBS_TOP)" POWER_DB=$(TARGETS_TOP_RESULTS)/6_final.odb \
	  POWER_SPEF=$(TARGETS_TOP_RESULTS)/6_final.spef POWER_SDC=$(PROJECT)/sdc/acl_top_shift.sdc \
	  POWER_VCD=$(ACTIVITY_VCD) POWER_SCOPES="$(TARGETS_SCOPE)" POWER_SLICE_MW=$${slice_mw:-missing} \
	  POWER_BUMPS=$(TARGETS_OUT)/power/bumps.toml \
	  $(ROUTER_EXE) -exit -no_init -threads $(TARGETS_THREADS) $(TARGETS_SCRIPTS)/shift_power.tcl)) || failed=1; \
	($(call targets_run,power/compare,$(PYTHON) $(TARGETS_SCRIPTS)/shift_power.py \
	  --log acl_slice $(TARGETS_OUT)/power/acl_slice.log --log acl_top $(TARGETS_OUT)/power/acl_top.log \
	  --signoff acl_slice $(BUILD)/signoff/acl_slice/report.json \
	  --signoff acl_top $(BUILD)/signoff/acl_top/report.json)) || failed=1; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# SRAM power
# ----------------------------------------------------------------------------
# The simulator runs the bench's workload on the RTL, with a counter bound
# into every SRAM model, for each kind's enable and clock rates.
SRAM_ACCESSES     := $(TARGETS_OUT)/sram/accesses
SRAM_ACCESSES_LOG ?= $(SRAM_ACCESSES)/sim.log
sram-accesses:
	@mkdir -p $(SRAM_ACCESSES)
	printf '%s\n' $(addprefix -v ,$(BENCH_CELLS)) $(abspath $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)) \
	  $(TARGETS_SCRIPTS)/sram_access_monitor.sv > $(SRAM_ACCESSES)/files.f
	cd $(SRAM_ACCESSES) && timeout $(TARGETS_TIMEOUT) poppy sim -f files.f --top $(BENCH_TOP) --top sram_access_monitor \
	  --seed 1 --timescale 1ns/1ps --threads 1 --build-threads $(TARGETS_THREADS) \
	  +test=workload +period_ns=$(BENCH_PERIOD) > sim.log 2>&1
	grep -q '^BENCH PASS' $(SRAM_ACCESSES)/sim.log

sram-power: sram-accesses
	@($(call targets_run,sram/sram_power,$(call targets_router,sram_power.tcl,\
	  FLAT_LIBS="$(TYPICAL_LIBS)" MODE_SDC=$(PROJECT)/sdc/acl_top_func.sdc))) && \
	$(call targets_run,sram/compare,$(PYTHON) $(TARGETS_SCRIPTS)/sram_power.py \
	  --log $(TARGETS_OUT)/sram/sram_power.log --accesses $(SRAM_ACCESSES_LOG) \
	  --config acl_slice $(PROJECT)/signoff/acl_slice.toml --config acl_top $(TARGETS_SIGNOFF_CONFIG))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each script must fail on one bad input: a slice moved 5 um east, the
# functional constraints given as the shift ones, two chains joined across
# a phase, the SLVT cells' LEF left out, the top's parasitics given for the
# slices, the activity read at a scope that does not exist, and a sign-off
# configuration that is not there.
TARGETS_BAD_OUT = $(TARGETS_OUT)/bad
TARGETS_BAD := \
  "floorplan-targets-bad" \
  "shift-phases TARGETS_SHIFT_SDC=$(PROJECT)/sdc/acl_top_func.sdc" \
  "scan-chains TARGETS_CHAIN_OPTIONS=--join-chains\ 15\ 16" \
  "cell-mix TARGETS_LIBERTY_LEFS=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
  "flat-timing FLAT_MODES=func TARGETS_SLICE_SPEF=$(TARGETS_TOP_RESULTS)/6_final.spef" \
  "shift-power TARGETS_SCOPE=shift_activity_tb/missing" \
  "sram-power TARGETS_SIGNOFF_CONFIG=$(PROJECT)/signoff/missing.toml"

.PHONY: floorplan-targets-bad
floorplan-targets-bad: $(TARGETS_OUT)/floorplan/2_floorplan.def
	@$(call targets_run,floorplan/targets_bad,$(floorplan_targets) --move-slice u_slice2 5.0)

targets-bad:
	@failed=0; cases=0; for case in $(TARGETS_BAD); do \
	  echo "== $$case"; cases=$$((cases + 1)); \
	  if eval $(MAKE) --no-print-directory TARGETS_OUT=$(TARGETS_BAD_OUT) $$case; then \
	    echo "BAD INPUT PASSED: $$case"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$((cases - failed)) passed, $$failed failed"; test $$failed -eq 0
