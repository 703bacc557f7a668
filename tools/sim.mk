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
BENCH_SEED    ?= 1
BENCH_PYTHON  ?= python3
BENCH_PERIOD  := $(shell $(BENCH_PYTHON) -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['clocks'][0]['period_ns'])")
FLOW_HOME     ?= /opt/orfs/flow

# The design description lists the RTL and the bench, the sign-off
# configuration the SRAM models.
bench_list     = $(shell $(BENCH_PYTHON) -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print(' '.join($(1)))")
BENCH_RTL     := $(call bench_list,d['files'])
BENCH_TB      := $(call bench_list,d['bench']['files'])
BENCH_MODELS  := $(sort $(wildcard models/*.sv))
BENCH_CELLS   := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                   asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                   asap7sc7p5t_SEQ_RVT_TT_220101.v)

# The slice-port checks reach inside the design, which the sign-off bench
# may not, so they are bound into the bench by these runs alone.
BENCH_PROBES  ?= tb/acl_tb_probes.sv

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
VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
                   --x-assign unique --x-initial unique
VERILATOR_RUN   := +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED)

# $(1) build folder, $(2) sources, $(3) top module if not the bench's
define bench_verilator_build
	@mkdir -p $(1)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(or $(3),$(BENCH_TOP)) -Mdir $(1) $(addprefix -v ,$(BENCH_CELLS)) \
	  $(2) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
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

# $(1) binary, $(2) log folder, $(3) message. Passes only when some run fails
# and one of the failing runs prints the message.
define bench_expect_failure
	@mkdir -p $(2)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "$$run" | sed 's/^/+/; s/,/ +/g'); \
	  log=$(2)/$$run.log; \
	  $(1) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- \|^\[' $$log | tail -n 1); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed="$$failed $$run"; fi; \
	done; \
	if [ -z "$$failed" ]; then echo "MISSED $(2): every run passed"; exit 1; fi; \
	for run in $$failed; do \
	  if grep -q '$(3)' $(2)/$$run.log; then \
	    echo "CAUGHT $(2):$$failed"; grep -h -m 1 '$(3)' $(2)/$$run.log | sed 's/^/      /'; exit 0; \
	  fi; \
	done; \
	echo "FAILED $(2) without '$(3)':$$failed"; exit 1
endef

.PHONY: bench bench-build bench-rps32 bench-sim bench-log

bench-build: $(BENCH_BUILD)/verilator/V$(BENCH_TOP)

$(BENCH_BUILD)/verilator/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_PROBES) $(BENCH_DESIGN)
	$(call bench_verilator_build,$(@D),$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_PROBES))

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

$(BENCH_RPS32)/verilator/V$(BENCH_TOP): $(BENCH_RPS32)/acl_pkg.sv $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) \
                                      $(BENCH_PROBES)
	$(call bench_verilator_build,$(@D),$(BENCH_RPS32)/acl_pkg.sv $(filter-out $(BENCH_PACKAGE),$(BENCH_RTL)) \
	  $(BENCH_MODELS) $(BENCH_TB) $(BENCH_PROBES))

bench-rps32: $(BENCH_RPS32)/verilator/V$(BENCH_TOP)
	$(call bench_run_all,$< $(VERILATOR_RUN),$(BENCH_RPS32)/logs)

# ----------------------------------------------------------------------------
# Poppy
# ----------------------------------------------------------------------------
POPPY          ?= poppy
POPPY_FLAGS    := --top $(BENCH_TOP) --seed $(BENCH_SEED) --timescale 1ns/1ps --threads 1 --build-threads 2 \
                  --cache $(BENCH_BUILD)/poppy/cache

$(BENCH_BUILD)/poppy/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_PROBES) $(BENCH_DESIGN)
	@mkdir -p $(@D)
	printf '%s\n' $(addprefix -v ,$(BENCH_CELLS)) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) $(BENCH_PROBES) > $@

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

# ----------------------------------------------------------------------------
# Slice bench
# ----------------------------------------------------------------------------
# One slice on its own, driven as the top drives it, with resets in traffic
SLICE_DESIGN := designs/acl_slice.json
SLICE_RTL    := $(shell $(BENCH_PYTHON) -c "import json; print(' '.join(json.load(open('$(SLICE_DESIGN)'))['files']))")
SLICE_BENCH  := tests/slice/acl_slice_smoke_tb.sv
SLICE_TOP    := acl_slice_smoke_tb

# $(1) binary, $(2) log
define slice_run
	@mkdir -p $(dir $(2))
	@$(1) $(VERILATOR_RUN) > $(2) 2>&1; \
	last=$$(grep -v '^- \|^\[' $(2) | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2); then echo "PASS  $(SLICE_TOP)"; \
	else echo "FAIL  $(SLICE_TOP)  $(2)"; tail -n 5 $(2); exit 1; fi
endef

.PHONY: bench-slice bench-bad bench-bad-scan-exit-no-reset

$(BENCH_BUILD)/slice/verilator/V$(SLICE_TOP): $(SLICE_RTL) $(BENCH_MODELS) $(SLICE_BENCH)
	$(call bench_verilator_build,$(@D),$(SLICE_RTL) $(BENCH_MODELS) $(SLICE_BENCH),$(SLICE_TOP))

bench-slice: $(BENCH_BUILD)/slice/verilator/V$(SLICE_TOP)
	$(call slice_run,$<,$(BENCH_BUILD)/slice/smoke.log)

# ----------------------------------------------------------------------------
# BIST start around the reset window
# ----------------------------------------------------------------------------
# The reset path and the BIST control alone, with the start toggle placed
# in quarter periods around the end of the window at four rst_n phases
WINDOW_RTL   := rtl/common/acl_pkg.sv rtl/common/acl_reset_mux.sv rtl/common/acl_reset_sync.sv \
                rtl/common/acl_sync.sv rtl/top/acl_reset_stretch.sv rtl/top/acl_bist_control.sv
WINDOW_BENCH := tests/bist/bist_reset_window_tb.sv
WINDOW_TOP   := bist_reset_window_tb

# $(1) binary, $(2) log
define window_run
	@mkdir -p $(dir $(2))
	@$(1) $(VERILATOR_RUN) +period_ns=$(BENCH_PERIOD) > $(2) 2>&1; \
	last=$$(grep -v '^- \|^\[' $(2) | tail -n 1); \
	grep '^BENCH NOTE' $(2) | sed 's/^/      /'; \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2); then echo "PASS  $(WINDOW_TOP) at $(BENCH_PERIOD) ns"; \
	else echo "FAIL  $(WINDOW_TOP) at $(BENCH_PERIOD) ns  $(2)"; grep -m 5 'BENCH ERROR' $(2); tail -n 2 $(2); exit 1; fi
endef

.PHONY: bench-window

$(BENCH_BUILD)/window/verilator/V$(WINDOW_TOP): $(WINDOW_RTL) $(WINDOW_BENCH)
	$(call bench_verilator_build,$(@D),$(WINDOW_RTL) $(WINDOW_BENCH),$(WINDOW_TOP))

bench-window: $(BENCH_BUILD)/window/verilator/V$(WINDOW_TOP)
	$(call window_run,$<,$(BENCH_BUILD)/window/window_$(BENCH_PERIOD).log)

# ----------------------------------------------------------------------------
# Checks seen to fail
# ----------------------------------------------------------------------------
# Each case copies one RTL or bench file with one edit, which takes the
# original's place in the file list, and the bench must then fail with the
# message given. The first four change only the length of BIST,
# which the sign-off bench sees through the TAP alone, so the message is
# that of the status captures. upd_valid_twice holds a slice command for a
# second edge until the next update slot.
BENCH_BAD := $(BENCH_BUILD)/bad

bad_cases               := bist_element bist_element_stuck drain_stuck drain_start upd_valid_twice clear_skip \
                           idcode_expected idcode_version sram_gate_open sram_output_cleared
bad_file.bist_element       := rtl/slice/acl_bist_controller.sv
bad_edit.bist_element       := s/(element != LAST_ELEMENT)/(element != 7)/
bad_text.bist_element       := BIST done read
bad_file.bist_element_stuck := rtl/slice/acl_bist_controller.sv
bad_edit.bist_element_stuck := s/(element != LAST_ELEMENT)/1/
bad_text.bist_element_stuck := BIST done read
bad_file.drain_stuck        := rtl/top/acl_bist_control.sv
bad_edit.drain_stuck        := s/bist_requested \&\& !drained/bist_requested \&\& 1/
bad_text.drain_stuck        := BIST done read
bad_file.drain_start        := rtl/top/acl_bist_control.sv
bad_edit.drain_start        := s/drain_count <= .0;/drain_count <= 1;/
bad_text.drain_start        := BIST done read
bad_file.upd_valid_twice    := rtl/top/acl_slice_port.sv
bad_edit.upd_valid_twice    := s/upd_valid        <= command_valid;/upd_valid        <= command_valid | (upd_valid \& ~key_slot);/
bad_text.upd_valid_twice    := high on two edges in a row

# The descriptor store's clearing passes over word 151, which the scan-exit
# run must see after its rst_n
bad_file.clear_skip         := rtl/top/acl_rule_manager.sv
bad_edit.clear_skip         := s/clear_address <= clear_address + 8.d1;/clear_address <= clear_address + ((clear_address == 150) ? 2 : 1);/
bad_text.clear_skip         := stale state after leaving test mode
bad_runs.clear_skip         := test=scanexit

# A bench that expects the next IDCODE version, and RTL that gives the next
# version with a bench that still expects this one, as after a metal-only
# revision
bad_file.idcode_expected    := tb/acl_tb_pkg.sv
bad_edit.idcode_expected    := s/EXPECTED_VERSION      = 4.hA;/EXPECTED_VERSION      = 11;/
bad_text.idcode_expected    := version a, expected b
bad_runs.idcode_expected    := test=bist
bad_file.idcode_version     := rtl/common/acl_pkg.sv
bad_edit.idcode_version     := s/IDCODE_VERSION  = 4.hA;/IDCODE_VERSION  = 4'"'"'hB;/
bad_text.idcode_version     := version b, expected a
bad_runs.idcode_version     := test=bist

# A table clock gate that never closes, and a table model that lets its read
# word go as soon as ce_in falls instead of holding it
bad_file.sram_gate_open      := rtl/slice/acl_table_sram.sv
bad_edit.sram_gate_open      := s/\.ENA  (macro_enable),/.ENA  (1'"'"'b1),/
bad_text.sram_gate_open      := macro clock rose in a cycle with ce_in low
bad_file.sram_output_cleared := models/fakeram_256x128.sv
bad_edit.sram_output_cleared := s/always_ff @(posedge clk) begin/always @(posedge clk or negedge ce_in) begin\n    if (!ce_in) rd_out <= 0;/
bad_text.sram_output_cleared := last written

# The slice bench on its own: a longer march, and a clearing that stops one
# entry short
slice_bad_cases             := bist_element clear_short
bad_file.clear_short        := rtl/slice/acl_table_channel.sv
bad_edit.clear_short        := s/last_address   <= 8.hFF;/last_address   <= 254;/
slice_text.bist_element     := bist_done rose
slice_text.clear_short      := clearing ended

# The BIST start window: the mask of the original fault, one edge short,
# and one that never ends
window_bad_cases            := window_unmasked window_short window_stuck
bad_file.window_unmasked    := rtl/top/acl_bist_control.sv
bad_edit.window_unmasked    := s/ | ~release_delay\[3\]//
window_text.window_unmasked := taken inside the window
bad_file.window_short       := rtl/top/acl_bist_control.sv
bad_edit.window_short       := s/~release_delay\[3\]/~release_delay[2]/
window_text.window_short    := last masked edge
bad_file.window_stuck       := rtl/top/acl_bist_control.sv
bad_edit.window_stuck       := s/{release_delay\[2:0\], 1.b1}/{release_delay[2:0], 1'"'"'b0}/
window_text.window_stuck    := ignored after the window

# $(1) case, $(2) folder
define bad_copy_rules
$(2)/$(1)/$(notdir $(bad_file.$(1))): $(bad_file.$(1))
	@mkdir -p $$(@D)
	sed '$(bad_edit.$(1))' $$< > $$@
	@! cmp -s $$< $$@ || { echo "$(1): the edit does not change $$<"; rm -f $$@; exit 1; }
endef

define bad_bench_rules
$(call bad_copy_rules,$(1),$(BENCH_BAD))

$(BENCH_BAD)/$(1)/verilator/V$(BENCH_TOP): $(BENCH_BAD)/$(1)/$(notdir $(bad_file.$(1))) $(BENCH_RTL) $(BENCH_MODELS) \
                                       $(BENCH_TB) $(BENCH_PROBES)
	$$(call bench_verilator_build,$$(@D),$(patsubst $(bad_file.$(1)),$(BENCH_BAD)/$(1)/$(notdir $(bad_file.$(1))), \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)) $(BENCH_PROBES))

bench-bad-$(1): $(BENCH_BAD)/$(1)/verilator/V$(BENCH_TOP)
	$$(call bench_expect_failure,$$< $(VERILATOR_RUN),$(BENCH_BAD)/$(1)/logs,$(bad_text.$(1)))
endef

define bad_slice_rules
$(call bad_copy_rules,$(1),$(BENCH_BAD)/slice)

$(BENCH_BAD)/slice/$(1)/verilator/V$(SLICE_TOP): $(BENCH_BAD)/slice/$(1)/$(notdir $(bad_file.$(1))) $(SLICE_RTL) \
                                             $(BENCH_MODELS) $(SLICE_BENCH)
	$$(call bench_verilator_build,$$(@D),$(filter-out $(bad_file.$(1)),$(SLICE_RTL)) $$< $(BENCH_MODELS) \
	  $(SLICE_BENCH),$(SLICE_TOP))

bench-bad-slice-$(1): $(BENCH_BAD)/slice/$(1)/verilator/V$(SLICE_TOP)
	@$$< $(VERILATOR_RUN) > $(BENCH_BAD)/slice/$(1)/smoke.log 2>&1; \
	if grep -q '$(slice_text.$(1))' $(BENCH_BAD)/slice/$(1)/smoke.log; then \
	  echo "CAUGHT $(BENCH_BAD)/slice/$(1)"; grep -h -m 1 '$(slice_text.$(1))' $(BENCH_BAD)/slice/$(1)/smoke.log | sed 's/^/      /'; \
	else echo "MISSED $(BENCH_BAD)/slice/$(1)"; tail -n 3 $(BENCH_BAD)/slice/$(1)/smoke.log; exit 1; fi
endef

define bad_window_rules
$(call bad_copy_rules,$(1),$(BENCH_BAD)/window)

$(BENCH_BAD)/window/$(1)/verilator/V$(WINDOW_TOP): $(BENCH_BAD)/window/$(1)/$(notdir $(bad_file.$(1))) $(WINDOW_RTL) \
                                               $(WINDOW_BENCH)
	$$(call bench_verilator_build,$$(@D),$(patsubst $(bad_file.$(1)),$(BENCH_BAD)/window/$(1)/$(notdir $(bad_file.$(1))), \
	  $(WINDOW_RTL)) $(WINDOW_BENCH),$(WINDOW_TOP))

bench-bad-window-$(1): $(BENCH_BAD)/window/$(1)/verilator/V$(WINDOW_TOP)
	@$$< $(VERILATOR_RUN) +period_ns=$(BENCH_PERIOD) > $(BENCH_BAD)/window/$(1)/window.log 2>&1; \
	if grep -q '$(window_text.$(1))' $(BENCH_BAD)/window/$(1)/window.log; then \
	  echo "CAUGHT $(BENCH_BAD)/window/$(1)"; grep -h -m 1 '$(window_text.$(1))' $(BENCH_BAD)/window/$(1)/window.log | sed 's/^/      /'; \
	else echo "MISSED $(BENCH_BAD)/window/$(1)"; tail -n 3 $(BENCH_BAD)/window/$(1)/window.log; exit 1; fi
endef

$(foreach case,$(bad_cases),$(eval $(call bad_bench_rules,$(case))))
$(foreach case,$(window_bad_cases),$(eval $(call bad_window_rules,$(case))))
$(foreach case,$(slice_bad_cases),$(eval $(call bad_slice_rules,$(case))))
$(foreach case,$(bad_cases),$(if $(bad_runs.$(case)),$(eval bench-bad-$(case): BENCH_RUNS := $(bad_runs.$(case)))))

# The unedited RTL, left in test mode after a shift without the rst_n that
# clears the store again
bench-bad-scan-exit-no-reset: BENCH_RUNS := test=scanexit,exit_reset=0
bench-bad-scan-exit-no-reset: bench-build
	$(call bench_expect_failure,$(BENCH_BUILD)/verilator/V$(BENCH_TOP) $(VERILATOR_RUN),$(BENCH_BAD)/scan_exit_no_reset/logs,stale state after leaving test mode)

bench-bad: $(addprefix bench-bad-,$(bad_cases)) $(addprefix bench-bad-slice-,$(slice_bad_cases)) \
           $(addprefix bench-bad-window-,$(window_bad_cases)) bench-bad-scan-exit-no-reset
