# ============================================================================
# gates.mk
# Gate-level simulations of the routed levels
# ============================================================================

GATES_OUT      ?= $(BUILD)/gates
GATES_SCRIPTS  := $(PROJECT)/tests/gates
GATES_TIMEOUT  := 900
GATES_SIM_TIME := 600
GATES_EXIT_TIME := 840
GATES_SEED     := 1

# The routed levels as the flow leaves them. Point these at a copy to
# simulate one layout while the flow rewrites its results.
GATES_SLICE_NETLIST ?= $(acl_slice_RESULTS)/6_final.v
GATES_TOP_NETLIST   ?= $(acl_top_RESULTS)/6_final.v
GATES_MODELS        := $(sort $(wildcard $(PROJECT)/models/*.sv))
GATES_PACKAGE       := $(PROJECT)/rtl/common/acl_pkg.sv
GATES_CELLS         := $(BUILD)/gates/cells/cells.v

# The test descriptions of the hand-off, which the runs read and so check.
# Point these at a copy to check a description of one layout.
GATES_SLICE_DESCRIPTION ?= $(BUILD)/handoff/acl_slice/acl_slice.stil
GATES_TOP_DESCRIPTION   ?= $(BUILD)/handoff/acl_top/acl_top.stil
GATES_BIST_DESCRIPTION  ?= $(BUILD)/handoff/acl_top/acl_top_bist.json

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
# The scripts fill in the testbench top, the file list and the plusargs.
# The cell models are written from Liberty and carry no timing, so the
# kit's Verilog models and their specify blocks are not read.
POPPY           ?= poppy
GATES_SIMULATOR := $(POPPY) sim -f {files} --top {top} --seed $(GATES_SEED) --timescale 1ns/1ps \
                   --threads 1 --build-threads 2 {plusargs}

$(GATES_CELLS): $(GATES_SCRIPTS)/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) $< --out $@ $(call corner_libs,TT) > $(@D)/cells.log 2>&1 || { cat $(@D)/cells.log; rm -f $@; exit 1; }

# Each run leaves NAME.log, and its CHAIN, FAULT and TARGET lines in
# NAME.txt. A run passes only on exit status 0 with a PASS line of its own,
# and one past the time limit is killed and fails.
# $(1) target name, $(2) command
gates_run = mkdir -p $(GATES_OUT); \
  timeout $(GATES_TIMEOUT) $(2) > $(GATES_OUT)/$(1).log 2>&1; status=$$?; \
  grep -E '^(CHAIN|FAULT|TARGET)' $(GATES_OUT)/$(1).log > $(GATES_OUT)/$(1).txt; \
  if ! grep -qE '^TARGET $(1) (PASS|FAIL)' $(GATES_OUT)/$(1).txt || \
     { [ $$status -ne 0 ] && ! grep -qE '^TARGET $(1) FAIL' $(GATES_OUT)/$(1).txt; }; then \
    tail -n 5 $(GATES_OUT)/$(1).log >> $(GATES_OUT)/$(1).txt; \
    echo "TARGET $(1) FAIL exited $$status, see $(GATES_OUT)/$(1).log" >> $(GATES_OUT)/$(1).txt; \
    [ $$status -ne 0 ] || status=1; \
  fi; \
  cat $(GATES_OUT)/$(1).txt; test $$status -eq 0 && grep -qE '^TARGET $(1) PASS' $(GATES_OUT)/$(1).txt

.PHONY: gates gates-bad gates-chain-slice gates-chain-top gates-bist gates-four-state gates-scan-exit

GATES_ALL := gates-chain-slice gates-chain-top gates-bist gates-four-state gates-scan-exit
gates:
	@mkdir -p $(GATES_OUT); rm -f $(GATES_OUT)/gates.failed; \
	for target in $(GATES_ALL); do \
	  $(MAKE) --no-print-directory $$target || echo $$target >> $(GATES_OUT)/gates.failed; \
	done 2>&1 | tee $(GATES_OUT)/gates.log; \
	failed=$$(cat $(GATES_OUT)/gates.failed 2>/dev/null | wc -l); \
	passed=$$(( $(words $(GATES_ALL)) - failed )); \
	verdict=PASS; [ $$failed -eq 0 ] || verdict=FAIL; \
	{ echo "TARGET gates $$verdict $$passed of $(words $(GATES_ALL)) gate-level checks passed"; \
	  echo "$$passed passed, $$failed failed"; } | tee -a $(GATES_OUT)/gates.log; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Chain shift
# ----------------------------------------------------------------------------
# The slice runs alone, its clk driven as one shift clock. The top runs with
# the routed slice inside and its own divider making the four shift clocks.
# Both take their chains from the description.
gates-chain-slice: $(GATES_CELLS) $(GATES_SLICE_DESCRIPTION)
	@$(call gates_run,gates-chain-slice,$(PYTHON) $(GATES_SCRIPTS)/chain_shift.py --target gates-chain-slice \
	  --netlist $(GATES_SLICE_NETLIST) --description $(GATES_SLICE_DESCRIPTION) --chains $(SLICE_CHAINS) \
	  --cells $(GATES_CELLS) $(GATES_MODELS) --testbench $(GATES_SCRIPTS)/chain_shift_slice_tb.sv \
	  --simulator "$(GATES_SIMULATOR)" --seed $(GATES_SEED) --timeout $(GATES_SIM_TIME) \
	  --out $(GATES_OUT)/chain_slice $(GATES_CHAIN_OPTIONS))

gates-chain-top: $(GATES_CELLS) $(GATES_TOP_DESCRIPTION)
	@$(call gates_run,gates-chain-top,$(PYTHON) $(GATES_SCRIPTS)/chain_shift.py --target gates-chain-top \
	  --netlist $(GATES_TOP_NETLIST) --block $(GATES_SLICE_NETLIST) --description $(GATES_TOP_DESCRIPTION) \
	  --chains $(shell echo $$(($(SLICES) * $(SLICE_CHAINS) + $(TOP_CHAINS)))) \
	  --cells $(GATES_CELLS) $(GATES_MODELS) --testbench $(GATES_SCRIPTS)/chain_shift_top_tb.sv \
	  --simulator "$(GATES_SIMULATOR)" --seed $(GATES_SEED) --timeout $(GATES_SIM_TIME) \
	  --out $(GATES_OUT)/chain_top $(GATES_CHAIN_OPTIONS))

# ----------------------------------------------------------------------------
# Memory BIST and four-state reset
# ----------------------------------------------------------------------------
# The BIST run plays the TAP sequence of the description and checks its
# reads and lengths.
gates-bist: $(GATES_CELLS) $(GATES_BIST_DESCRIPTION)
	@$(call gates_run,gates-bist,$(PYTHON) $(GATES_SCRIPTS)/bist_netlist.py --target gates-bist \
	  --netlist $(GATES_TOP_NETLIST) --block $(GATES_SLICE_NETLIST) --description $(GATES_BIST_DESCRIPTION) \
	  --cells $(GATES_CELLS) $(GATES_MODELS) --package $(GATES_PACKAGE) \
	  --testbench $(GATES_SCRIPTS)/bist_tb.sv \
	  --simulator "$(GATES_SIMULATOR)" --timeout $(GATES_SIM_TIME) --out $(GATES_OUT)/bist $(GATES_BIST_OPTIONS))

gates-four-state: $(GATES_CELLS)
	@$(call gates_run,gates-four-state,$(PYTHON) $(GATES_SCRIPTS)/four_state.py --target gates-four-state \
	  --netlist $(GATES_TOP_NETLIST) --block $(GATES_SLICE_NETLIST) \
	  --cells $(GATES_CELLS) $(GATES_MODELS) --package $(GATES_PACKAGE) \
	  --testbench $(GATES_SCRIPTS)/tap_master.sv $(GATES_SCRIPTS)/four_state_tb.sv \
	  --simulator "$(GATES_SIMULATOR)" --timeout $(GATES_SIM_TIME) --out $(GATES_OUT)/four_state \
	  $(GATES_FOUR_STATE_OPTIONS))

# ----------------------------------------------------------------------------
# Return from scan
# ----------------------------------------------------------------------------
# The sign-off bench's scan-exit run on the routed top with the routed slices,
# so that the shifts load chain data into every chained register.
gates-scan-exit: $(GATES_CELLS)
	@$(call gates_run,gates-scan-exit,$(PYTHON) $(GATES_SCRIPTS)/scan_exit.py --target gates-scan-exit \
	  --netlist $(GATES_TOP_NETLIST) --block $(GATES_SLICE_NETLIST) \
	  --cells $(GATES_CELLS) $(GATES_MODELS) --package $(GATES_PACKAGE) \
	  --testbench $(PROJECT)/tb/acl_tb_pkg.sv $(PROJECT)/tb/acl_tb.sv \
	  --simulator "$(GATES_SIMULATOR)" --timeout $(GATES_EXIT_TIME) --out $(GATES_OUT)/scan_exit \
	  $(GATES_SCAN_EXIT_OPTIONS))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check must fail on its bad input, and for its own reason: a flop of
# slice chain 3 and one of top chain 36 with the scan input tied low, two
# neighbouring cells of top chain 21 swapped in the description, cell 90/70
# of table 5 in u_slice2 stuck at 1, the reset taken out of the flop
# behind out_valid, and the return from scan without its rst_n pulse.
# $(1) target, $(2) settings, $(3) pattern of the reason on its FAIL line
gates_bad_case = cases=$$((cases + 1)); echo '== $(1) $(2)'; \
  if $(MAKE) --no-print-directory GATES_OUT=$(GATES_OUT)/bad $(1) $(2); then \
    echo "BAD INPUT PASSED: $(1)"; failed=$$((failed + 1)); \
  elif ! grep -qE '^TARGET $(1) FAIL .*$(3)' $(GATES_OUT)/bad/$(1).txt; then \
    echo "BAD INPUT FAILED FOR ANOTHER REASON: $(1)"; failed=$$((failed + 1)); \
  fi;

gates-bad: $(GATES_CELLS)
	@mkdir -p $(GATES_OUT)/bad; failed=0; cases=0; \
	{ $(call gates_bad_case,gates-chain-slice,GATES_CHAIN_OPTIONS="--tie-scan-in 3",: 1 of 8 chains wrong \(3\)) \
	  $(call gates_bad_case,gates-chain-top,GATES_CHAIN_OPTIONS="--tie-scan-in 36",: 1 of 41 chains wrong \(36\)) \
	  $(call gates_bad_case,gates-chain-top,GATES_CHAIN_OPTIONS="--swap-cells 21",\
	    1 of 41 chains wrong \(21\), 0 bits and 2 cells wrong) \
	  $(call gates_bad_case,gates-bist,GATES_BIST_OPTIONS="--fault 2 5 90 70 1",stuck at 1. s2t5 failed) \
	  $(call gates_bad_case,gates-four-state,GATES_FOUR_STATE_OPTIONS="--free-flop u_result_buffer/output_valid",\
	    after reset in_ready [0-9]+ out_valid [1-9]) \
	  $(call gates_bad_case,gates-scan-exit,GATES_SCAN_EXIT_OPTIONS="--no-exit-reset",\
	    [1-9][0-9]* bench errors) \
	  verdict=PASS; [ $$failed -eq 0 ] || verdict=FAIL; \
	  echo "TARGET gates-bad $$verdict $$((cases - failed)) of $$cases bad inputs failed their check as planted"; \
	  echo "$$((cases - failed)) passed, $$failed failed"; test $$failed -eq 0; } 2>&1 | tee $(GATES_OUT)/bad.log; \
	grep -q '^TARGET gates-bad PASS' $(GATES_OUT)/bad.log
