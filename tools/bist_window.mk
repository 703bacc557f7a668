# ============================================================================
# bist_window.mk
# BIST start sweep in Verilator and Poppy
# ============================================================================

# The bench's sources and Verilator macros come from sim.mk, so this file is
# included after it.
SWEEP_BUILD    ?= $(BENCH_BUILD)/bist_window
SWEEP_TOP      := bist_window_tb
SWEEP_BENCH    := tests/gates/tap_master.sv tests/bist_window/bist_window_tb.sv
SWEEP_SWEEP    := tests/bist_window/sweep.py
SWEEP_JOBS     ?= 4

# Release 2.0's BIST control takes the place of the checkout's
SWEEP_RELEASE  := a34f9ab
SWEEP_CONTROL  := rtl/top/acl_bist_control.sv

.PHONY: bench-bist-window bench-bad-bist-window bench-bist-window-sim

# ----------------------------------------------------------------------------
# Checkout
# ----------------------------------------------------------------------------
$(SWEEP_BUILD)/rtl/verilator/V$(SWEEP_TOP): $(BENCH_RTL) $(BENCH_MODELS) $(SWEEP_BENCH) $(BENCH_DESIGN)
	$(call bench_verilator_build,$(@D),$(BENCH_RTL) $(BENCH_MODELS) $(SWEEP_BENCH),$(SWEEP_TOP))

bench-bist-window: $(SWEEP_BUILD)/rtl/verilator/V$(SWEEP_TOP)
	$(BENCH_PYTHON) $(SWEEP_SWEEP) --jobs $(SWEEP_JOBS) --logs $(SWEEP_BUILD)/rtl/logs \
	  --command "$< $(VERILATOR_RUN)"

# ----------------------------------------------------------------------------
# Release 2.0's control, expected to fail
# ----------------------------------------------------------------------------
$(SWEEP_BUILD)/release/$(notdir $(SWEEP_CONTROL)):
	@mkdir -p $(@D)
	git show $(SWEEP_RELEASE):$(SWEEP_CONTROL) > $@.part
	mv $@.part $@

$(SWEEP_BUILD)/release/verilator/V$(SWEEP_TOP): $(SWEEP_BUILD)/release/$(notdir $(SWEEP_CONTROL)) \
                                                  $(BENCH_RTL) $(BENCH_MODELS) $(SWEEP_BENCH) $(BENCH_DESIGN)
	$(call bench_verilator_build,$(@D),$(patsubst $(SWEEP_CONTROL),$<,$(BENCH_RTL)) $(BENCH_MODELS) \
	  $(SWEEP_BENCH),$(SWEEP_TOP))

bench-bad-bist-window: $(SWEEP_BUILD)/release/verilator/V$(SWEEP_TOP)
	$(BENCH_PYTHON) $(SWEEP_SWEEP) --jobs $(SWEEP_JOBS) --logs $(SWEEP_BUILD)/release/logs \
	  --command "$< $(VERILATOR_RUN)" --expect-failure

# ----------------------------------------------------------------------------
# Checkout in Poppy
# ----------------------------------------------------------------------------
# Four-state, so an unknown in_ready after the rise is seen
SWEEP_POPPY_FLAGS := --top $(SWEEP_TOP) --seed $(BENCH_SEED) --timescale 1ns/1ps --threads 1 --build-threads 1 \
                      --cache $(SWEEP_BUILD)/poppy/cache

$(SWEEP_BUILD)/poppy/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(SWEEP_BENCH) $(BENCH_DESIGN)
	@mkdir -p $(@D)
	printf '%s\n' $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_RTL) $(BENCH_MODELS) $(SWEEP_BENCH) > $@

bench-bist-window-sim: $(SWEEP_BUILD)/poppy/files.f
	$(BENCH_PYTHON) $(SWEEP_SWEEP) --jobs $(SWEEP_JOBS) --logs $(SWEEP_BUILD)/poppy/logs \
	  --command "$(POPPY) sim -f $< $(SWEEP_POPPY_FLAGS)"
