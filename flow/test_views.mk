# ============================================================================
# test_views.mk
# Scan and BIST descriptions of the routed levels
# ============================================================================

# The descriptions go to the hand-off folder of each level. Their stamps and
# logs stay beside the gate-level runs, whose cell models they share.
TEST_VIEWS_WORK  := $(BUILD)/gates/views
TEST_VIEWS_CELLS := $(BUILD)/gates/cells/cells.v
TEST_VIEWS_SLICE_STIL := $(BUILD)/handoff/acl_slice/acl_slice.stil
TEST_VIEWS_TOP_STIL   := $(BUILD)/handoff/acl_top/acl_top.stil
TEST_VIEWS_TOP_BIST   := $(BUILD)/handoff/acl_top/acl_top_bist.json

# The routed levels as the flow leaves them
TEST_VIEWS_SLICE_NETLIST ?= $(acl_slice_RESULTS)/6_final.v
TEST_VIEWS_TOP_NETLIST   ?= $(acl_top_RESULTS)/6_final.v
TEST_VIEWS_MODELS        := $(sort $(wildcard $(PROJECT)/models/*.sv))

# test-views brings both levels up to date first. The gate-level runs read
# the descriptions of the levels as they are.
.PHONY: test-views
test-views: $(BUILD)/acl_slice/stamps/finish $(BUILD)/acl_top/stamps/finish
	@$(MAKE) --no-print-directory $(TEST_VIEWS_SLICE_STIL) $(TEST_VIEWS_TOP_STIL) $(TEST_VIEWS_TOP_BIST)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each description is written again when the content of a netlist, the cell
# models or the scripts changes, or when it is missing. The top's phases
# are the four stages of the shift-clock divider.
TEST_VIEWS_SCRIPTS := flow/scan_view.py tests/gates/scan_chains.py tests/gates/netlist.py
TEST_VIEWS_PHASE_ROOTS = $(foreach phase,$(shell seq 0 $$(($(SLICES) - 1))),'u_shift_divider/ring\[$(phase)\].*')

$(TEST_VIEWS_SLICE_STIL): $(TEST_VIEWS_CELLS) FORCE
	@test -f $@ || rm -f $(TEST_VIEWS_WORK)/acl_slice_scan.stamp
	@$(STAMP) $(TEST_VIEWS_WORK)/acl_slice_scan.stamp --log $(TEST_VIEWS_WORK)/acl_slice_scan.log \
	  --inputs $(TEST_VIEWS_SLICE_NETLIST) $(TEST_VIEWS_CELLS) $(TEST_VIEWS_MODELS) $(TEST_VIEWS_SCRIPTS) \
	  -- $(PYTHON) flow/scan_view.py --netlist $(TEST_VIEWS_SLICE_NETLIST) --chains $(SLICE_CHAINS) \
	     --phase-roots clk --cells $(TEST_VIEWS_CELLS) $(TEST_VIEWS_MODELS) --out $@

$(TEST_VIEWS_TOP_STIL): $(TEST_VIEWS_CELLS) FORCE
	@test -f $@ || rm -f $(TEST_VIEWS_WORK)/acl_top_scan.stamp
	@$(STAMP) $(TEST_VIEWS_WORK)/acl_top_scan.stamp --log $(TEST_VIEWS_WORK)/acl_top_scan.log \
	  --inputs $(TEST_VIEWS_TOP_NETLIST) $(TEST_VIEWS_SLICE_NETLIST) $(TEST_VIEWS_CELLS) $(TEST_VIEWS_MODELS) \
	  $(TEST_VIEWS_SCRIPTS) \
	  -- $(PYTHON) flow/scan_view.py --netlist $(TEST_VIEWS_TOP_NETLIST) --block $(TEST_VIEWS_SLICE_NETLIST) \
	     --chains $(shell echo $$(($(SLICES) * $(SLICE_CHAINS) + $(TOP_CHAINS)))) \
	     --block-chains $(SLICE_CHAINS) --blocks $(SLICES) --phases $(SLICES) \
	     --phase-roots $(TEST_VIEWS_PHASE_ROOTS) --cells $(TEST_VIEWS_CELLS) $(TEST_VIEWS_MODELS) --out $@

# ----------------------------------------------------------------------------
# Memory BIST
# ----------------------------------------------------------------------------
# The BIST description follows from the packages, the start logic and the
# march model alone, so a plain rule serves.
TEST_VIEWS_BIST_INPUTS := rtl/common/acl_pkg.sv rtl/slice/acl_bist_pkg.sv rtl/top/acl_bist_control.sv \
                          tests/slice/misr_signature.py flow/bist_view.py

$(TEST_VIEWS_TOP_BIST): $(TEST_VIEWS_BIST_INPUTS)
	$(PYTHON) flow/bist_view.py --package rtl/common/acl_pkg.sv --bist-package rtl/slice/acl_bist_pkg.sv \
	  --control rtl/top/acl_bist_control.sv --out $@

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each writer must refuse its bad input and write nothing: the slice traced
# against a shift clock that drives none of its chains, and a signature
# package whose signature differs from the march model's.
.PHONY: test-views-bad
test-views-bad: $(TEST_VIEWS_CELLS)
	@mkdir -p $(TEST_VIEWS_WORK)/bad; rm -f $(TEST_VIEWS_WORK)/bad/*.stil $(TEST_VIEWS_WORK)/bad/*.json; failed=0; \
	if $(PYTHON) flow/scan_view.py --netlist $(TEST_VIEWS_SLICE_NETLIST) --chains $(SLICE_CHAINS) \
	     --phase-roots no_clock --cells $(TEST_VIEWS_CELLS) $(TEST_VIEWS_MODELS) \
	     --out $(TEST_VIEWS_WORK)/bad/acl_slice.stil > $(TEST_VIEWS_WORK)/bad/scan.log 2>&1 || \
	   ! grep -q '^FAULT chain 0 is clocked by clk, expected shift phase 0' $(TEST_VIEWS_WORK)/bad/scan.log || \
	   [ -e $(TEST_VIEWS_WORK)/bad/acl_slice.stil ]; then \
	  echo "BAD INPUT NOT REFUSED: scan description"; failed=$$((failed + 1)); fi; \
	sed 's/\(BIST_SIGNATURE *= *128.h\)0/\11/' rtl/slice/acl_bist_pkg.sv > $(TEST_VIEWS_WORK)/bad/acl_bist_pkg.sv; \
	if $(PYTHON) flow/bist_view.py --package rtl/common/acl_pkg.sv --bist-package $(TEST_VIEWS_WORK)/bad/acl_bist_pkg.sv \
	     --control rtl/top/acl_bist_control.sv --out $(TEST_VIEWS_WORK)/bad/acl_top_bist.json \
	     > $(TEST_VIEWS_WORK)/bad/bist.log 2>&1 || ! grep -q 'does not hold the signature' $(TEST_VIEWS_WORK)/bad/bist.log || \
	   [ -e $(TEST_VIEWS_WORK)/bad/acl_top_bist.json ]; then \
	  echo "BAD INPUT NOT REFUSED: BIST description"; failed=$$((failed + 1)); fi; \
	echo "$$((2 - failed)) passed, $$failed failed"; test $$failed -eq 0
