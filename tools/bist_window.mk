# ============================================================================
# bist_window.mk
# BIST start sweep in Verilator and Poppy
# ============================================================================

# The bench's sources and Verilator macros come from sim.mk, so this file is
# included after it.
WINDOW_BUILD    ?= $(BENCH_BUILD)/bist_window
WINDOW_TOP      := bist_window_tb
WINDOW_BENCH    := tests/gates/tap_master.sv tests/bist_window/bist_window_tb.sv
WINDOW_SWEEP    := tests/bist_window/sweep.py
WINDOW_JOBS     ?= 4

# Release 2.0's BIST control takes the place of the checkout's
WINDOW_RELEASE  := a34f9ab
WINDOW_CONTROL  := rtl/top/acl_bist_control.sv

.PHONY: bench-bist-window bench-bad-bist-window bench-bist-window-sim

# ----------------------------------------------------------------------------
# Checkout
# ----------------------------------------------------------------------------
$(WINDOW_BUILD)/rtl/verilator/V$(WINDOW_TOP): $(BENCH_RTL) $(BENCH_MODELS) $(WINDOW_BENCH) $(BENCH_DESIGN)
	$(call bench_verilator_build,$(@D),$(BENCH_RTL) $(BENCH_MODELS) $(WINDOW_BENCH),$(WINDOW_TOP))

bench-bist-window: $(WINDOW_BUILD)/rtl/verilator/V$(WINDOW_TOP)
	$(BENCH_PYTHON) $(WINDOW_SWEEP) --jobs $(WINDOW_JOBS) --logs $(WINDOW_BUILD)/rtl/logs \
	  --command "$< $(VERILATOR_RUN)"

# ----------------------------------------------------------------------------
# Release 2.0's control, expected to fail
# ----------------------------------------------------------------------------
$(WINDOW_BUILD)/release/$(notdir $(WINDOW_CONTROL)):
	@mkdir -p $(@D)
	git show $(WINDOW_RELEASE):$(WINDOW_CONTROL) > $@.part
	mv $@.part $@

$(WINDOW_BUILD)/release/verilator/V$(WINDOW_TOP): $(WINDOW_BUILD)/release/$(notdir $(WINDOW_CONTROL)) \
                                                  $(BENCH_RTL) $(BENCH_MODELS) $(WINDOW_BENCH) $(BENCH_DESIGN)
	$(call bench_verilator_build,$(@D),$(patsubst $(WINDOW_CONTROL),$<,$(BENCH_RTL)) $(BENCH_MODELS) \
	  $(WINDOW_BENCH),$(WINDOW_TOP))

bench-bad-bist-window: $(WINDOW_BUILD)/release/verilator/V$(WINDOW_TOP)
	$(BENCH_PYTHON) $(WINDOW_SWEEP) --jobs $(WINDOW_JOBS) --logs $(WINDOW_BUILD)/release/logs \
	  --command "$< $(VERILATOR_RUN)" --expect-failure

# ----------------------------------------------------------------------------
# Checkout in Poppy
# ----------------------------------------------------------------------------
# Four-state, so an unknown in_ready after the rise is seen
WINDOW_POPPY_FLAGS := --top $(WINDOW_TOP) --seed $(BENCH_SEED) --timescale 1ns/1ps --threads 1 --build-threads 1 \
                      --cache $(WINDOW_BUILD)/poppy/cache

$(WINDOW_BUILD)/poppy/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(WINDOW_BENCH) $(BENCH_DESIGN)
	@mkdir -p $(@D)
	printf '%s\n' $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_RTL) $(BENCH_MODELS) $(WINDOW_BENCH) > $@

bench-bist-window-sim: $(WINDOW_BUILD)/poppy/files.f
	$(BENCH_PYTHON) $(WINDOW_SWEEP) --jobs $(WINDOW_JOBS) --logs $(WINDOW_BUILD)/poppy/logs \
	  --command "$(POPPY) sim -f $< $(WINDOW_POPPY_FLAGS)"
