# ============================================================================
# eco.mk
# Metal-only ECOs on a released routed database
# ============================================================================

# An ECO's folder holds eco.mk (its release and level), netlist.patch and,
# where the RTL or the testbench changes, rtl.patch.
ECO        ?= idcode_trial
ECO_SOURCE := $(PROJECT)/eco/$(ECO)
ECO_OUT    := $(BUILD)/eco/$(ECO)
ECO_SRC    := $(ECO_OUT)/src
ECO_STAMPS := $(ECO_OUT)/stamps
ECO_TIME    = /usr/bin/time -f %e -o $(ECO_OUT)/times/$(1).txt
-include $(ECO_SOURCE)/eco.mk

.PHONY: eco eco-release eco-bad

# ----------------------------------------------------------------------------
# Release database
# ----------------------------------------------------------------------------
# The release is rebuilt from its own commit in a folder of its own, so
# that the start database does not depend on the checkout. The archive is
# taken again only when the release's commit changes. Its make runs every
# time and redoes only the stages whose inputs changed. A release that is
# not yet in eco/releases is this checkout, because a release commit
# cannot hold its own hash, and its own build is the start database.
release_commit  = $(shell awk '$$1 == "$(1)" { print $$2 }' $(PROJECT)/eco/releases)
RELEASE_COMMIT  = $(call release_commit,$(ECO_RELEASE))
ECO_CHECKOUT    = $(if $(RELEASE_COMMIT),,1)
RELEASE_LABEL   = $(or $(RELEASE_COMMIT),$(shell git -C $(PROJECT) rev-parse --short HEAD))
RELEASE_ROOT    = $(BUILD)/eco/$(ECO_RELEASE)
RELEASE_BUILD   = $(if $(ECO_CHECKOUT),$(BUILD),$(RELEASE_ROOT)/build)
RELEASE_RESULTS = $(RELEASE_BUILD)/$(ECO_LEVEL)/orfs/results/asap7/$(ECO_LEVEL)/base
RELEASE_TARGET  = $(if $(filter acl_slice,$(ECO_LEVEL)),slice,top)

# The release's own make must not see this make's command line.
release_make = cd $(1) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory

# The ECO's folder links to the release's build, so that its sign-off
# configuration names one path whichever release it is.
eco-release:
	@test -n "$(ECO_RELEASE)" -a -n "$(ECO_LEVEL)" || { echo "eco: $(ECO_SOURCE)/eco.mk names no release or level"; exit 1; }
ifeq ($(ECO_CHECKOUT),1)
	@$(MAKE) --no-print-directory $(RELEASE_TARGET) > $(BUILD)/eco_release.log 2>&1 \
	  || { tail -30 $(BUILD)/eco_release.log; echo "eco: this checkout failed to build"; exit 1; }
	@echo "eco: release $(ECO_RELEASE) is not in eco/releases, so it is this checkout ($(RELEASE_LABEL))"
else
	@$(STAMP) $(RELEASE_ROOT)/archive.stamp \
	  -- sh -c 'rm -rf $(RELEASE_ROOT) && mkdir -p $(RELEASE_ROOT) && \
	            git -C $(PROJECT) archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_ROOT)'
	@$(call release_make,$(RELEASE_ROOT)) $(RELEASE_TARGET) > $(RELEASE_ROOT)/make.log 2>&1 \
	  || { tail -30 $(RELEASE_ROOT)/make.log; echo "eco: release $(ECO_RELEASE) failed to build"; exit 1; }
	@echo "eco: release $(ECO_RELEASE) ($(RELEASE_COMMIT)) built in $(RELEASE_ROOT)"
endif
	@mkdir -p $(ECO_OUT)
	@ln -sfn $(abspath $(RELEASE_BUILD)) $(ECO_OUT)/release

# The release's build folder from the project's root, for the release
# run's sign-off of the release's own slice
.PHONY: eco-release-build
eco-release-build:
	@echo $(patsubst $(PROJECT)/%,%,$(RELEASE_BUILD))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# A copy of the release's sources with the ECO's RTL patch. Its design
# description is rewritten with paths from the project's root, for the
# sign-off configuration.
ECO_RTL_PATCH := $(wildcard $(ECO_SOURCE)/rtl.patch)
ECO_TRACKED    = $(if $(ECO_CHECKOUT),$(addprefix $(PROJECT)/,$(shell git -C $(PROJECT) ls-files)))
ECO_ARCHIVE    = $(if $(ECO_CHECKOUT),git -C $(PROJECT) ls-files -z | tar -C $(PROJECT) --null -T - -cf -,\
                   git -C $(PROJECT) archive $(RELEASE_COMMIT))
ECO_DESIGN     = $(ECO_OUT)/$(ECO_LEVEL).json

$(ECO_STAMPS)/source: eco-release FORCE
	@mkdir -p $(ECO_OUT)/times
	@$(STAMP) $@ --log $(ECO_OUT)/logs/source.log --inputs $(ECO_RTL_PATCH) flow/eco_design.py $(ECO_TRACKED) \
	  -- sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	            $(ECO_ARCHIVE) | tar -x -C $(ECO_SRC) && \
	            $(if $(ECO_RTL_PATCH),patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_RTL_PATCH) &&) \
	            $(PYTHON) flow/eco_design.py --design $(ECO_SRC)/designs/$(ECO_LEVEL).json \
	              --prefix $(patsubst $(PROJECT)/%,%,$(ECO_SRC)) --out $(ECO_DESIGN)'

# Sources in reading order, and the level's constraints, from the copy
ECO_RTL = $(shell $(PYTHON) -c "import json; print(' '.join('$(ECO_SRC)/' + name for name in \
  json.load(open('$(ECO_SRC)/designs/$(ECO_LEVEL).json'))['files']))")
ECO_SDC = $(ECO_SRC)/sdc/$(ECO_LEVEL)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The patched copy is synthesized by its own make, as the release was, into
# the ECO's synthesis folder. That make names its targets by the physical
# path of the copy.
$(ECO_STAMPS)/synth: $(ECO_STAMPS)/source FORCE
	@mkdir -p $(ECO_OUT)/synth $(ECO_SRC)/build/$(ECO_LEVEL)
	@ln -sfn $(ECO_OUT)/synth $(ECO_SRC)/build/$(ECO_LEVEL)/synth
	@$(STAMP) $@ --log $(ECO_OUT)/logs/synth.log --inputs $(ECO_RTL) $(ECO_SDC).sdc $(ECO_SRC)/tools/synth.tcl \
	  -- $(call ECO_TIME,synthesis) sh -c '$(call release_make,$(ECO_SRC)) \
	     $(realpath $(ECO_SRC))/build/$(ECO_LEVEL)/stamps/synth'

# ----------------------------------------------------------------------------
# Patch and routing
# ----------------------------------------------------------------------------
# One router session on the release's final database checks the netlist
# patch against the level's spare map, applies it, routes the changed nets
# and writes the ECO's final views.
ECO_SPARES      = $(wildcard $(RELEASE_BUILD)/$(ECO_LEVEL)/spares/$(ECO_LEVEL)_spares.csv)
ECO_SLOW_LIBS   = $(SLOW_LIBS) $(if $(filter acl_top,$(ECO_LEVEL)),$(RELEASE_BUILD)/acl_slice/abstract/acl_slice_slow.lib)
ECO_FAST_LIBS   = $(FAST_LIBS) $(if $(filter acl_top,$(ECO_LEVEL)),$(RELEASE_BUILD)/acl_slice/abstract/acl_slice_fast.lib)
ECO_CONFIG      = $(ECO_SRC)/flow/$(ECO_LEVEL)/config.mk
ECO_FILL_CELLS := $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))

# The routing layers and adjustment are the release's, as its global route
# set them.
eco_setting = $(or $(call setting,$(ECO_CONFIG),$(1)),$(2))
ECO_ROUTING = MIN_ROUTING_LAYER=$(call eco_setting,MIN_ROUTING_LAYER,M2) \
  MAX_ROUTING_LAYER=$(call eco_setting,MAX_ROUTING_LAYER,M7) \
  MIN_CLK_ROUTING_LAYER=$(call eco_setting,MIN_CLK_ROUTING_LAYER,M4) ROUTING_ADJUSTMENT=0.25 \
  SEED=$(SEED) FILL_CELLS="$(ECO_FILL_CELLS)"

# $(1) netlist patch, $(2) output folder, $(3) 1 to route, 0 to write the
# patched database alone
eco_patch = $(call eco_session,$(PROJECT)/flow/eco.tcl,$(RELEASE_RESULTS),$(2),$(RELEASE_RESULTS)/6_final.sdc,\
  $(ECO_SLOW_LIBS),CLOCK_TREE=1 ECO_PATCH=$(1) ECO_SPARES="$(ECO_SPARES)" ECO_ROUTE=$(3) $(ECO_ROUTING))

$(ECO_STAMPS)/route: $(ECO_STAMPS)/synth FORCE
	@$(STAMP) $@ --log $(ECO_OUT)/logs/eco.log \
	  --inputs $(RELEASE_RESULTS)/6_final.odb $(RELEASE_RESULTS)/6_final.sdc $(ECO_SOURCE)/netlist.patch \
	  $(ECO_SPARES) flow/eco.tcl flow/load_stage.tcl flow/parasitics.tcl \
	  -- $(call ECO_TIME,route) $(call eco_patch,$(ECO_SOURCE)/netlist.patch,$(ECO_OUT),1)

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
# The flow's own GDS step, on the ECO's folder with the release's settings,
# merges the slice's GDS at the top. Its KLayout technology finds the LEFs
# from the DEF's folder, so the DEF is streamed where it lies.
ECO_SLICE_GDS = $(RELEASE_BUILD)/acl_slice/orfs/results/asap7/acl_slice/base/6_final.gds
ECO_STREAM    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO_CONFIG) PROJECT=$(ECO_SRC) WORK_HOME=$(ECO_OUT)/orfs \
  RESULTS_DIR=$(ECO_OUT) OBJECTS_DIR=$(ECO_OUT)/objects LOG_DIR=$(ECO_OUT)/logs REPORTS_DIR=$(ECO_OUT)/reports \
  FLOORPLAN_DIR=$(RELEASE_BUILD)/$(ECO_LEVEL)/floorplan SLICE_ABSTRACT=$(RELEASE_BUILD)/acl_slice/abstract \
  SLICE_GDS=$(ECO_SLICE_GDS) NUM_CORES=$(THREADS) do-gds

$(ECO_STAMPS)/gds: $(ECO_STAMPS)/route FORCE
	@$(STAMP) $@ --log $(ECO_OUT)/logs/gds.log \
	  --inputs $(ECO_OUT)/6_final.def $(if $(filter acl_top,$(ECO_LEVEL)),$(ECO_SLICE_GDS)) \
	  -- $(call ECO_TIME,stream) $(ECO_STREAM)

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# The release and the ECO are timed alike, as the routed levels are: wires
# extracted from the DEF, then one session for each mode and corner that
# reads them ahead of the constraints. The top reads the release's slice.
ECO_MODES   := func shift capture mbist
ECO_CORNERS := slow fast
ECO_LEFS     = $(subst $(SLICE_ABSTRACT),$(RELEASE_BUILD)/acl_slice/abstract,$($(ECO_LEVEL)_LEFS))

# $(1) release or eco, $(2) results folder
eco_extract = env EXTRACT_LEFS="$(ECO_LEFS)" EXTRACT_DEF=$(2)/6_final.def \
  EXTRACT_SPEF=$(ECO_OUT)/timing/$(1).spef PLATFORM_DIR=$(PLATFORM_DIR) \
  $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit $(PROJECT)/flow/extract_routed.tcl \
  > $(ECO_OUT)/timing/$(1)_extract.log 2>&1

# $(1) release or eco, $(2) results folder, $(3) mode, $(4) corner
eco_timing_session = $(call eco_session,$(PROJECT)/flow/report_timing.tcl,$(2),$(ECO_OUT)/timing/$(1)_$(3),\
  $(ECO_SDC)_$(3).sdc,$(ECO_$(call uppercase,$(4))_LIBS),CLOCK_TREE=1 STAGE_SPEF=$(ECO_OUT)/timing/$(1).spef \
  REPORT_CORNER=$(4)) > $(ECO_OUT)/timing/$(1)_$(3)_$(4).log 2>&1

# $(1) release or eco, $(2) results folder
eco_timing = $(STAMP) $(ECO_STAMPS)/timing_$(1) --log $(ECO_OUT)/logs/timing_$(1).log \
  --inputs $(2)/6_final.odb $(2)/6_final.def $(ECO_LEFS) $(foreach mode,$(ECO_MODES),$(ECO_SDC)_$(mode).sdc) \
  flow/report_timing.tcl flow/extract_routed.tcl flow/load_stage.tcl flow/parasitics.tcl \
  -- $(call ECO_TIME,timing_$(1)) sh -c 'mkdir -p $(ECO_OUT)/timing && $(call eco_extract,$(1),$(2)) && \
  $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(call eco_timing_session,$(1),$(2),$(mode),$(corner)) &&)) true'

$(ECO_STAMPS)/timing_release: $(ECO_STAMPS)/route FORCE
	@$(call eco_timing,release,$(RELEASE_RESULTS))

$(ECO_STAMPS)/timing_eco: $(ECO_STAMPS)/route FORCE
	@$(call eco_timing,eco,$(ECO_OUT))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The routed ECO against the patched RTL. Scan is held off and the clock
# muxes pass clk, as in the placed top's proof. The comparison starts from
# rst_n and trst_n held low for four ticks: on release 2.1's top, without
# a reset, the checker found no relation between the registers and gave no
# answer (exit 2), and with it proved the trial in about three minutes.
ECO_EQUIVALENCE_OPTIONS = $(if $(filter acl_top,$(ECO_LEVEL)),--blackbox acl_slice --clocks clk tck scan_clk \
  --constants scan_en=0 test_mode=0 --reset rst_n=0 trst_n=0 --reset-cycles 4)
ECO_EQUIVALENCE_ROOT = $(realpath $(BUILD))/eco/$(ECO)/equivalence

$(ECO_STAMPS)/equivalence: $(ECO_STAMPS)/route FORCE
	@$(STAMP) $@ --log $(ECO_OUT)/logs/equivalence.log --inputs $(ECO_OUT)/6_final.odb $(ECO_RTL) \
	  -- $(call ECO_TIME,equivalence) $(call eco_equivalence,$(ECO_EQUIVALENCE_ROOT),$(ECO_OUT),6_final)

# ----------------------------------------------------------------------------
# Gate-level read
# ----------------------------------------------------------------------------
# At the top, the four-state run of the routed ECO, with the release's
# slices inside, reads IDCODE through the TAP and compares it with the
# patched package.
ECO_SLICE_NETLIST = $(RELEASE_BUILD)/acl_slice/orfs/results/asap7/acl_slice/base/6_final.v
ECO_GATES = $(if $(filter acl_top,$(ECO_LEVEL)),$(ECO_STAMPS)/gates)

$(ECO_STAMPS)/gates: $(ECO_STAMPS)/route FORCE
	@$(STAMP) $@ --log $(ECO_OUT)/logs/gates.log \
	  --inputs $(ECO_OUT)/6_final.v $(ECO_SLICE_NETLIST) $(ECO_SRC)/rtl/common/acl_pkg.sv tools/gates.mk \
	  tests/gates/four_state.py tests/gates/four_state_tb.sv tests/gates/tap_master.sv \
	  -- $(call ECO_TIME,gates) $(MAKE) --no-print-directory gates-four-state GATES_TOP_NETLIST=$(ECO_OUT)/6_final.v \
	     GATES_SLICE_NETLIST=$(ECO_SLICE_NETLIST) GATES_PACKAGE=$(ECO_SRC)/rtl/common/acl_pkg.sv \
	     GATES_OUT=$(ECO_OUT)/gates

# ----------------------------------------------------------------------------
# Whole stage
# ----------------------------------------------------------------------------
eco: $(ECO_STAMPS)/gds $(ECO_STAMPS)/timing_release $(ECO_STAMPS)/timing_eco $(ECO_STAMPS)/equivalence $(ECO_GATES)
	$(PYTHON) flow/eco_report.py --eco $(ECO) --release $(ECO_RELEASE) --commit $(RELEASE_LABEL) \
	  --patch $(ECO_SOURCE)/netlist.patch $(if $(ECO_SPARES),--spares $(ECO_SPARES)) \
	  --session $(ECO_OUT)/logs/eco.log --equivalence $(ECO_OUT)/logs/equivalence.log \
	  $(if $(ECO_GATES),--gates $(ECO_OUT)/gates/gates-four-state.txt) \
	  --before $(RELEASE_RESULTS)/6_final.def --after $(ECO_OUT)/6_final.def \
	  --gds $(ECO_OUT)/6_final.gds --release-gds $(RELEASE_RESULTS)/6_final.gds \
	  --timing $(ECO_OUT)/timing --modes $(ECO_MODES) --corners $(ECO_CORNERS) --times $(ECO_OUT)/times \
	  --out $(ECO_OUT)/eco_report.txt

# ----------------------------------------------------------------------------
# Failing patches
# ----------------------------------------------------------------------------
# The stage's checks must each fail once: the router session on a patch
# that moves an output of the logic, and on one that names a pin the cell
# lacks; equivalence and the gate-level read on a patch whose netlist
# differs from the patched RTL (equivalence status 1, since 2 is no
# answer); the report on a layout with a cell moved and on the release's
# GDS given as the ECO's. The first two stop before any edit. The third is
# applied without routing.
ECO_BAD      = $(ECO_OUT)/bad
ECO_BAD_REAL = $(realpath $(BUILD))/eco/$(ECO)/bad

# $(1) patch name, $(2) message of the failing check
eco_bad_patch = mkdir -p $(ECO_BAD)/$(1) && \
  ! $(call eco_patch,$(ECO_SOURCE)/bad/$(1).patch,$(ECO_BAD)/$(1),0) > $(ECO_BAD)/$(1)/eco.log 2>&1 && \
  grep "^FAIL" $(ECO_BAD)/$(1)/eco.log && grep -q "$(2)" $(ECO_BAD)/$(1)/eco.log

eco-bad: $(ECO_STAMPS)/synth $(ECO_STAMPS)/gds $(ECO_STAMPS)/timing_release $(ECO_STAMPS)/timing_eco
	$(call eco_bad_patch,not_spare,is not a spare of the map)
	$(call eco_bad_patch,missing_pin,has no pin)
	mkdir -p $(ECO_BAD)/differs
	$(call eco_patch,$(ECO_SOURCE)/bad/differs.patch,$(ECO_BAD)/differs,0) > $(ECO_BAD)/differs/eco.log 2>&1
	grep "^eco check" $(ECO_BAD)/differs/eco.log
	$(call eco_equivalence,$(ECO_BAD_REAL)/differs/equivalence,$(ECO_BAD)/differs,6_patched) \
	  > $(ECO_BAD)/differs/equivalence.log 2>&1; test $$? -eq 1
	grep "Verdict" $(ECO_BAD)/differs/equivalence.log | cut -c1-200
	$(if $(ECO_GATES),! $(MAKE) --no-print-directory gates-four-state GATES_TOP_NETLIST=$(ECO_BAD)/differs/6_patched.v \
	  GATES_SLICE_NETLIST=$(ECO_SLICE_NETLIST) GATES_PACKAGE=$(ECO_SRC)/rtl/common/acl_pkg.sv \
	  GATES_OUT=$(ECO_BAD)/differs/gates > $(ECO_BAD)/differs/gates.log 2>&1)
	$(if $(ECO_GATES),grep "FAULT IDCODE" $(ECO_BAD)/differs/gates/gates-four-state.txt)
	mkdir -p $(ECO_BAD)/report
	awk '/^COMPONENTS/ { inside = 1 } inside && !done && sub(/PLACED \( [0-9]+/, "&0") { done = 1 } { print }' \
	  $(ECO_OUT)/6_final.def > $(ECO_BAD)/report/6_final.def
	! $(PYTHON) flow/eco_report.py --eco $(ECO) --release $(ECO_RELEASE) --commit $(RELEASE_LABEL) \
	  --patch $(ECO_SOURCE)/netlist.patch $(if $(ECO_SPARES),--spares $(ECO_SPARES)) \
	  --session $(ECO_OUT)/logs/eco.log --equivalence $(ECO_OUT)/logs/equivalence.log \
	  --before $(RELEASE_RESULTS)/6_final.def --after $(ECO_BAD)/report/6_final.def \
	  --gds $(RELEASE_RESULTS)/6_final.gds --release-gds $(RELEASE_RESULTS)/6_final.gds \
	  --timing $(ECO_OUT)/timing --modes $(ECO_MODES) --corners $(ECO_CORNERS) --times $(ECO_OUT)/times \
	  --out $(ECO_BAD)/report/eco_report.txt > $(ECO_BAD)/report/report.log
	grep "^ECO FAIL" $(ECO_BAD)/report/eco_report.txt
	grep -q "cells changed" $(ECO_BAD)/report/eco_report.txt
	grep -q "the GDS does not follow the DEF" $(ECO_BAD)/report/eco_report.txt
	@echo "4 passed, 0 failed"
