# ============================================================================
# Makefile
# Builds and checks both levels of the classifier
# ============================================================================

PROJECT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD     := $(PROJECT)/build
PYTHON    ?= python3
OPENROAD  ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STAMP     := $(PYTHON) $(PROJECT)/flow/stamp.py
THREADS   := 8
SEED      := 1

export PROJECT FLOW_HOME
export TMPDIR := /tmp

include $(PROJECT)/tools/flow.mk
-include $(PROJECT)/tools/sim.mk
-include $(PROJECT)/tools/bist_window.mk
-include $(PROJECT)/model/model.mk
-include $(PROJECT)/tools/gates.mk
-include $(PROJECT)/tools/mutants.mk
-include $(PROJECT)/flow/test_views.mk

.PHONY: all slice top images handoff ci-flow chain-counts early-slice early-top test clean-flow FORCE
FORCE:

.DEFAULT_GOAL := all
all: slice top images handoff

test:
	$(PYTHON) tests/ci.py

# ============================================================================
# Libraries
# ============================================================================
# Slow corner for synthesis. The first Vt named gives the flops and clock
# buffers, and the SRAM views come last.
LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
VTS        := LVT RVT SLVT
LIB_GROUPS := SEQ INVBUF SIMPLE AO OA
SRAM_LIBS  := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib \
              $(LIB_DIR)/fakeram7_256x256.lib
corner_libs = $(foreach vt,$(VTS),$(foreach group,$(LIB_GROUPS),\
                $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))
SLOW_LIBS  := $(call corner_libs,SS) $(SRAM_LIBS)
FAST_LIBS  := $(call corner_libs,FF) $(SRAM_LIBS)
TYPICAL_LIBS := $(call corner_libs,TT) $(SRAM_LIBS)
acl_slice_SLOW_LIBS := $(SLOW_LIBS)
acl_top_SLOW_LIBS   := $(SLOW_LIBS) $(BUILD)/acl_slice/abstract/acl_slice_slow.lib
acl_slice_FAST_LIBS := $(FAST_LIBS)
acl_top_FAST_LIBS   := $(FAST_LIBS) $(BUILD)/acl_slice/abstract/acl_slice_fast.lib
CELL_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
acl_slice_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
acl_top_LEFS   := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/acl_slice/abstract/acl_slice.lef

# DFFHQx4 has no scan twin. The HB delay cells stay barred until the tree is
# built, as in the platform.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
CLOCK_GATE := ICGx1_ASAP7_75t_R

# From the tree on, the HB delay cells are free for hold repair. The
# platform's *xp* pattern would bar them, so the other xp cells are named.
XP_CELLS      := $(shell sed -n 's/^MACRO \([A-Za-z0-9]*xp[0-9]*\)_ASAP7_75t_[A-Z]*$$/\1/p' $(CELL_LEFS) \
                   | grep -v '^HB' | sort -u)
TREE_DONT_USE := *x1p*_ASAP7* $(addsuffix _ASAP7*,$(XP_CELLS)) SDF* DFFHQx4*

# ============================================================================
# Sources
# ============================================================================
# The design descriptions list each level's sources in reading order.
design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
SLICE_RTL    := $(call design_files,acl_slice)
TOP_RTL      := $(call design_files,acl_top)
SLICE_SDC    ?= sdc/acl_slice.sdc
TOP_SDC      ?= sdc/acl_top.sdc

# Chain counts come from the package, so the scan ports of the RTL and the
# stitched chains always agree.
package_value = $(shell sed -n 's/^ *parameter int $(1) *= *\([0-9]*\);.*/\1/p' rtl/common/acl_pkg.sv)
SLICE_CHAINS := $(call package_value,SLICE_CHAINS)
TOP_CHAINS   := $(call package_value,TOP_CHAINS)
SLICES       := $(call package_value,SLICES)
acl_slice_CHAINS := SCAN_CHAIN_COUNT=$(SLICE_CHAINS) SCAN_CHAIN_FIRST=0
acl_top_CHAINS   := SCAN_CHAIN_COUNT=$(TOP_CHAINS) SCAN_CHAIN_FIRST=$(shell echo $$(($(SLICES) * $(SLICE_CHAINS))))

setting = $(shell sed -n 's/^export $(2) *= *//p' $(1))
SLICE_SCAN_EXCLUDE := $(call setting,flow/acl_slice/config.mk,SCAN_EXCLUDE)
TOP_SCAN_EXCLUDE   := $(call setting,flow/acl_top/config.mk,SCAN_EXCLUDE)

# Placed timing is reported in the functional mode.
SLICE_FUNC_SDC ?= sdc/acl_slice_func.sdc
TOP_FUNC_SDC   ?= sdc/acl_top_func.sdc

# ============================================================================
# Levels
# ============================================================================
# Each stage runs through the stamp script, which redoes it only when the
# content of its inputs has changed. Every stage leaves its database, so a
# run goes on from the first stage whose inputs differ.
define level
$(1)_DIR       := $(BUILD)/$(1)
$(1)_NETLIST   := $(BUILD)/$(1)/synth/$(1).v
$(1)_FLOORPLAN := $(BUILD)/$(1)/floorplan
$(1)_RESULTS   := $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
$(1)_CONFIG    := $(PROJECT)/flow/$(1)/config.mk
$(1)_STAMPS    := $(BUILD)/$(1)/stamps
$(1)_FLOW      := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk \
                  WORK_HOME=$(BUILD)/$(1)/orfs \
                  FLOORPLAN_DIR=$(BUILD)/$(1)/floorplan \
                  SYNTH_NETLIST_FILES=$(BUILD)/$(1)/synth/$(1).v \
                  SDC_FILE=$(abspath $(2)) FLOW_SDC=$(abspath $(2)) \
                  DONT_USE_CELLS="$(DONT_USE)" \
                  NUM_CORES=$(THREADS) OR_SEED=$(SEED) \
                  SKIP_REPORT_METRICS=1 \
                  SLICE_ABSTRACT=$(BUILD)/acl_slice/abstract \
                  SLICE_GDS=$(BUILD)/acl_slice/orfs/results/asap7/acl_slice/base/6_final.gds \
                  $$($(1)_CHAINS) \
                  $(call router_flow_args,$(PROJECT)/flow/$(1)/config.mk)
$(1)_SETTINGS  := $(PROJECT)/flow/$(1)/config.mk $(PROJECT)/flow/parasitics.tcl
$(1)_GDS       := $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_final.gds
$(1)_REPORTS   := $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base
endef

# Floorplan scripts run in OpenROAD's Python, which the router lacks.
# $(1) level, $(2) script, $(3) LEF files
floorplan_script = env DESIGN_NAME=$(1) FLOORPLAN_CONFIG=$($(1)_CONFIG) \
  FLOORPLAN_NETLIST=$($(1)_NETLIST) FLOORPLAN_LEFS="$(3)" FLOORPLAN_OUT=$($(1)_FLOORPLAN) \
  $(OPENROAD) -python -exit $(PROJECT)/flow/$(2)

# The router's database cannot be read by OpenROAD, so a routed level is
# extracted from its DEF.
# $(1) level
extract_routed = env EXTRACT_LEFS="$($(1)_LEFS)" EXTRACT_DEF=$($(1)_RESULTS)/6_final.def \
  EXTRACT_SPEF=$(BUILD)/$(1)/reports/6_final.spef PLATFORM_DIR=$(PLATFORM_DIR) \
  $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit $(PROJECT)/flow/extract_routed.tcl

# $(1) level, $(2) options
check_floorplan = $(OPENROAD) -python -exit $(PROJECT)/tests/flow/check_floorplan.py \
  --level $(1) --config $($(1)_CONFIG) --floorplan $($(1)_FLOORPLAN) \
  --def $(BUILD)/$(1)/checks/3_3_place_gp.def --floorplan-def $(BUILD)/$(1)/checks/2_floorplan.def \
  $(subst SCAN_CHAIN_COUNT=,--chain-count ,$(subst SCAN_CHAIN_FIRST=,--chain-first ,$($(1)_CHAINS))) \
  --lefs $($(1)_LEFS) $(2)

$(eval $(call level,acl_slice,$(SLICE_SDC)))
$(eval $(call level,acl_top,$(TOP_SDC)))

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Port buffers that placement's repair took out are put back, and spare
# groups go onto the globally placed level, before the first legalization.
# The stages read the bare copy of global placement, so they can run again
# alone. The spares' area is the slice's core, or the top's spine.
spare_area = $(PYTHON) -c "import json; plan = json.load(open('$(1)/floorplan.json')); \
  print(*plan.get('spine_box_um', plan['core_um']))"

define spares
$$($(1)_STAMPS)/port_buffers: $$($(1)_STAMPS)/global_place FORCE
	@$$(STAMP) $$@ --log $(BUILD)/$(1)/logs/port_buffers.log \
	  --inputs $$($(1)_RESULTS)/3_3_place_gp_bare.odb flow/port_buffers.tcl $(2) $$($(1)_SETTINGS) \
	  -- $$(call router_script,IN_ODB=$$($(1)_RESULTS)/3_3_place_gp_bare.odb \
	     OUT_ODB=$$($(1)_RESULTS)/3_3_place_gp_ports.odb TIMING_LIBS="$$($(1)_SLOW_LIBS)" STAGE_SDC=$(abspath $(2)) \
	     PORT_BUFFER_CELL=BUFx3_ASAP7_75t_SL,$(PROJECT)/flow/port_buffers.tcl)

$$($(1)_STAMPS)/spares: $$($(1)_STAMPS)/port_buffers FORCE
	@$$(STAMP) $$@ --log $(BUILD)/$(1)/logs/spares.log \
	  --inputs $$($(1)_RESULTS)/3_3_place_gp_ports.odb $$($(1)_FLOORPLAN)/floorplan.json flow/spares.tcl \
	  $$($(1)_SETTINGS) --outputs $$($(1)_RESULTS)/3_3_place_gp.odb \
	  -- $$(call router_script,IN_ODB=$$($(1)_RESULTS)/3_3_place_gp_ports.odb \
	     OUT_ODB=$$($(1)_RESULTS)/3_3_place_gp.odb SPARE_AREA="$$(shell $$(call spare_area,$$($(1)_FLOORPLAN)))" \
	     SPARE_PITCH=$$(call setting,$$($(1)_CONFIG),SPARE_PITCH) SPARE_HALO=$$(call setting,$$($(1)_CONFIG),SPARE_HALO),\
	     $(PROJECT)/flow/spares.tcl)

# The map of the routed spares is a hand-off view, and the metal-only ECO
# stage reads it to tell spares from logic.
$(1)_SPARE_MAP := $(BUILD)/$(1)/spares/$(1)_spares.csv
$$($(1)_SPARE_MAP): $$($(1)_STAMPS)/finish
	mkdir -p $$(@D)
	$(PYTHON) flow/spare_map.py --def $$($(1)_RESULTS)/6_final.def --out $$@
endef
$(eval $(call spares,acl_slice,$(SLICE_SDC)))
$(eval $(call spares,acl_top,$(TOP_SDC)))

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------
# Both levels share these stages. The HB delay cells are free from the tree
# on. The stream writer puts port shapes on the pin datatype (251), which
# the ASAP7 deck and sign-off read as metal, so the GDS is used as written.
# $(1) level, $(2) flow constraints, $(3) functional constraints
define backend
$$($(1)_STAMPS)/cts: $$($(1)_STAMPS)/detail_place FORCE
	@$$(STAMP) $$@ --log $(BUILD)/$(1)/logs/cts.log \
	  --inputs $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.sdc $(2) $$($(1)_SETTINGS) \
	  flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl flow/sram_clocks.tcl $$(wildcard flow/$(1)/pre_cts.tcl flow/$(1)/post_cts.tcl) \
	  -- $$($(1)_FLOW) DONT_USE_CELLS="$$(TREE_DONT_USE)" do-cts

$$($(1)_STAMPS)/global_route: $$($(1)_STAMPS)/cts FORCE
	@$$(STAMP) $$@ --log $(BUILD)/$(1)/logs/global_route.log \
	  --inputs $$($(1)_RESULTS)/4_cts.odb $$($(1)_RESULTS)/4_cts.sdc $$($(1)_SETTINGS) \
	  flow/hooks/pre_global_route.tcl \
	  -- $$($(1)_FLOW) DONT_USE_CELLS="$$(TREE_DONT_USE)" do-5_1_grt

# The stock flow goes on past violations that the router leaves, so the
# stage fails unless its violation report is empty.
$$($(1)_STAMPS)/detail_route: $$($(1)_STAMPS)/global_route FORCE
	@$$(STAMP) $$@ --log $(BUILD)/$(1)/logs/detail_route.log \
	  --inputs $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_RESULTS)/5_1_grt.sdc $$($(1)_SETTINGS) \
	  -- sh -c '$$($(1)_FLOW) DONT_USE_CELLS="$$(TREE_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route \
	            do-5_route.sdc && test ! -s $$($(1)_REPORTS)/5_route_drc.rpt && \
	            cp $$($(1)_RESULTS)/5_route.odb $$($(1)_RESULTS)/5_route_routed.odb'

# The last setup misses are mended on the routed level at the slow corner,
# then the last hold misses at the fast corner alone, one mode after
# another (flow/hold_eco.tcl says why). The stage starts from the routed
# copy, so it can run again alone.
$$($(1)_STAMPS)/hold_eco: $$($(1)_STAMPS)/detail_route FORCE
	@$$(STAMP) $$@ --log $(BUILD)/$(1)/logs/hold_eco.log \
	  --inputs $$($(1)_RESULTS)/5_route_routed.odb $$(foreach mode,$$(HOLD_ECO_MODES),sdc/$(1)_$$(mode).sdc) \
	  flow/hold_eco.tcl tools/routed_setup_repair.tcl flow/parasitics.tcl $$($(1)_SETTINGS) --outputs $$($(1)_RESULTS)/5_route.odb \
	  -- sh -c 'cp $$($(1)_RESULTS)/5_route_routed.odb $$($(1)_RESULTS)/5_route_hold.odb && \
	            for mode in setup $$(HOLD_ECO_MODES) design; do \
	              if [ $$$$mode = design ] || [ $$$$mode = setup ]; then task=$$$$mode; sdc=func; libs="$$($(1)_SLOW_LIBS)"; \
	              else task=hold; sdc=$$$$mode; libs="$$($(1)_FAST_LIBS)"; fi; \
	              $$(call router_script,IN_ODB=$$($(1)_RESULTS)/5_route_hold.odb OUT_ODB=$$($(1)_RESULTS)/5_route_hold.odb \
	                OUT=$(BUILD)/$(1)/hold_eco/$$$$mode ECO_SDC=$(PROJECT)/sdc/$(1)_$$$$sdc.sdc ECO_TASK=$$$$task \
	                TIMING_LIBS="$$$$libs" DONT_USE_CELLS="$$(TREE_DONT_USE)" \
	                EXTRACTION_RULES=$$(EXTRACTION_RULES) HOLD_ECO_MARGIN_PS=$$(HOLD_ECO_MARGIN_PS) \
	                HOLD_ECO_SETUP_GOAL_PS=$$(HOLD_ECO_SETUP_GOAL_PS) \
	                HOLD_ECO_ADDED="$$(foreach mode,$$(HOLD_ECO_MODES),$(BUILD)/$(1)/hold_eco/$$(mode)/added.txt)" \
	                MIN_ROUTING_LAYER=$$(call setting,$$($(1)_CONFIG),MIN_ROUTING_LAYER) \
	                MAX_ROUTING_LAYER=$$(call setting,$$($(1)_CONFIG),MAX_ROUTING_LAYER) \
	                MIN_CLK_ROUTING_LAYER=$$(call setting,$$($(1)_CONFIG),MIN_CLK_ROUTING_LAYER) \
	                SLEW_MARGIN=$$(call setting,$$($(1)_CONFIG),SLEW_MARGIN) \
	                CAP_MARGIN=$$(call setting,$$($(1)_CONFIG),CAP_MARGIN) \
	                ROUTING_ADJUSTMENT=0.25 SEED=$$(SEED) FILL_CELLS="$$(HOLD_ECO_FILL_CELLS)",\
	                $(PROJECT)/flow/hold_eco.tcl) || exit 1; \
	            done && cp $$($(1)_RESULTS)/5_route_hold.odb $$($(1)_RESULTS)/5_route.odb'

$$($(1)_STAMPS)/finish: $$($(1)_STAMPS)/hold_eco FORCE
	@$$(STAMP) $$@ --log $(BUILD)/$(1)/logs/finish.log \
	  --inputs $$($(1)_RESULTS)/5_route.odb $$($(1)_RESULTS)/5_route.sdc $$($(1)_SETTINGS) \
	  -- $$($(1)_FLOW) DONT_USE_CELLS="$$(TREE_DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$$($(1)_STAMPS)/gds: $$($(1)_STAMPS)/finish $$($(1)_GDS_INPUTS) FORCE
	@$$(STAMP) $$@ --log $(BUILD)/$(1)/logs/gds.log \
	  --inputs $$($(1)_RESULTS)/6_final.def $$($(1)_SETTINGS) $$($(1)_GDS_INPUTS) \
	  -- $$($(1)_FLOW) do-gds

# Timing of the routed level at both corners. OpenROAD extracts the wires
# from the DEF with the kit's via resistances, as sign-off extracts them,
# and both corner sessions read them ahead of the SDC. On the R10 top the
# router's own extraction gave 7.6% more wire capacitance, and read hold up
# to 6 ps better than sign-off near the worst path (run R13). Shift hold is
# also read at FF, where the top's paths into the slices' test pins are
# tightest.
$$($(1)_STAMPS)/routed_timing: $$($(1)_STAMPS)/finish FORCE
	@$$(STAMP) $$@ --log $(BUILD)/$(1)/reports/6_final.log \
	  --inputs $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.def $$($(1)_LEFS) $(2) $(3) \
	  sdc/$(1)_shift.sdc flow/report_timing.tcl flow/sram_clocks.tcl flow/extract_routed.tcl flow/load_stage.tcl \
	  $$($(1)_SETTINGS) \
	  -- sh -c '$$(call extract_routed,$(1)) > $(BUILD)/$(1)/reports/6_final_extract.log 2>&1 && \
	     $$(call router_session,$(1),6_final,reports,$(PROJECT)/flow/report_timing.tcl,$(3),\
	     CLOCK_TREE=1 STAGE_SPEF=$(BUILD)/$(1)/reports/6_final.spef REPORT_CORNER=slow) \
	     > $(BUILD)/$(1)/reports/6_final_slow.log 2>&1 && \
	     $$(call router_session,$(1),6_final,reports,$(PROJECT)/flow/report_timing.tcl,$(3),\
	     CLOCK_TREE=1 STAGE_SPEF=$(BUILD)/$(1)/reports/6_final.spef REPORT_CORNER=fast \
	     TIMING_LIBS="$$($(1)_FAST_LIBS)") > $(BUILD)/$(1)/reports/6_final_fast.log 2>&1 && \
	     $$(call router_session,$(1),6_final,reports,$(PROJECT)/flow/report_timing.tcl,sdc/$(1)_shift.sdc,\
	     CLOCK_TREE=1 STAGE_SPEF=$(BUILD)/$(1)/reports/6_final.spef REPORT_CORNER=fast REPORT_MODE=shift \
	     TIMING_LIBS="$$($(1)_FAST_LIBS)") > $(BUILD)/$(1)/reports/6_final_shift_fast.log 2>&1'

# Hold buffers, Vt mix and slack of the routed level
.PHONY: check-routed-$(1)
check-routed-$(1): $$($(1)_STAMPS)/routed_timing
	$$(PYTHON) tests/flow/check_routed.py --slow $(BUILD)/$(1)/reports/6_final_slow.log \
	  --fast $(BUILD)/$(1)/reports/6_final_fast.log --shift-fast $(BUILD)/$(1)/reports/6_final_shift_fast.log \
	  --sram-clocks $(BUILD)/$(1)/reports/6_final_slow_sram_clocks.txt \
	  $(BUILD)/$(1)/reports/6_final_fast_sram_clocks.txt $$($(1)_HOLD_BUDGET)

# The same check must fail once the first SRAM's lead is set 5 ps below its
# hold need.
.PHONY: check-routed-bad-$(1)
check-routed-bad-$(1): $$($(1)_STAMPS)/routed_timing
	mkdir -p $(BUILD)/$(1)/checks
	awk 'NR == 2 { $$$$5 = $$$$7 - 5 } { print }' $(BUILD)/$(1)/reports/6_final_fast_sram_clocks.txt \
	  > $(BUILD)/$(1)/checks/sram_clocks_bad.txt
	! $$(PYTHON) tests/flow/check_routed.py --slow $(BUILD)/$(1)/reports/6_final_slow.log \
	  --fast $(BUILD)/$(1)/reports/6_final_fast.log --shift-fast $(BUILD)/$(1)/reports/6_final_shift_fast.log \
	  --sram-clocks $(BUILD)/$(1)/checks/sram_clocks_bad.txt > $(BUILD)/$(1)/checks/sram_clocks_bad.log
	grep -q "^FAIL .* clock lead" $(BUILD)/$(1)/checks/sram_clocks_bad.log
endef

# The hold ECO's modes and margin. Capture and mbist share the shift and
# function paths that it mends. A last session at the slow corner mends the
# slew that hold cells' nets took there (13 pins over at the top, run R26). The margin covers the 5 ps that the
# specification's goal asks and the router's extraction, which read the
# slice's worst hold 3.6 ps better than sign-off (run R26). At 12 ps the
# slice took 1,276 hold cells, at 9 ps 538.
HOLD_ECO_MODES      := shift func
HOLD_ECO_MARGIN_PS  := 9
# A hold cell whose path at SS is under sign-off's setup goal of 30 ps, with
# the 5 ps by which the flow's extraction can read better, is refused.
HOLD_ECO_SETUP_GOAL_PS := 35
HOLD_ECO_FILL_CELLS := $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))

# The hold ECO's slow-corner check must refuse hold cells, and give sized
# cells their masters back, once the goal is planted above every path's
# setup slack. It runs on a copy and writes no database.
.PHONY: hold-eco-refuse-bad
hold-eco-refuse-bad: $(acl_slice_STAMPS)/hold_eco
	mkdir -p $(BUILD)/acl_slice/checks/hold_eco_refuse
	$(call router_script,IN_ODB=$(acl_slice_RESULTS)/5_route_hold.odb OUT_ODB=/dev/null \
	  OUT=$(BUILD)/acl_slice/checks/hold_eco_refuse ECO_SDC=$(PROJECT)/sdc/acl_slice_func.sdc ECO_TASK=design \
	  TIMING_LIBS="$(acl_slice_SLOW_LIBS)" DONT_USE_CELLS="$(TREE_DONT_USE)" \
	  EXTRACTION_RULES=$(EXTRACTION_RULES) HOLD_ECO_MARGIN_PS=$(HOLD_ECO_MARGIN_PS) \
	  HOLD_ECO_SETUP_GOAL_PS=100000 HOLD_ECO_CHECK_ONLY=1 \
	  HOLD_ECO_ADDED="$(foreach mode,$(HOLD_ECO_MODES),$(BUILD)/acl_slice/hold_eco/$(mode)/added.txt)" \
	  MIN_ROUTING_LAYER=$(call setting,$(acl_slice_CONFIG),MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call setting,$(acl_slice_CONFIG),MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call setting,$(acl_slice_CONFIG),MIN_CLK_ROUTING_LAYER) \
	  SLEW_MARGIN=10 CAP_MARGIN=10 ROUTING_ADJUSTMENT=0.25 SEED=$(SEED) FILL_CELLS="$(HOLD_ECO_FILL_CELLS)",\
	  $(PROJECT)/flow/hold_eco.tcl) > $(BUILD)/acl_slice/checks/hold_eco_refuse/refuse.log 2>&1
	grep -E "^hold eco: [0-9]+ hold cells checked at SS, [1-9][0-9]* refused" $(BUILD)/acl_slice/checks/hold_eco_refuse/refuse.log
	grep -E "^hold eco: [0-9]+ sized cells checked at SS, [1-9][0-9]* restored" $(BUILD)/acl_slice/checks/hold_eco_refuse/refuse.log

# Hold buffers are budgeted at 300 um2 in each slice.
acl_slice_HOLD_BUDGET := --hold-budget 300

acl_top_GDS_INPUTS := $(acl_slice_STAMPS)/gds
$(eval $(call backend,acl_slice,$(SLICE_SDC),$(SLICE_FUNC_SDC)))
$(eval $(call backend,acl_top,$(TOP_SDC),$(TOP_FUNC_SDC)))

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
SLICE := $(BUILD)/acl_slice

SLICE_CORNERS := slow fast typical
slice: $(acl_slice_STAMPS)/timing $(acl_slice_STAMPS)/gds $(acl_slice_STAMPS)/routed_timing $(acl_slice_SPARE_MAP) \
       $(addprefix $(acl_slice_STAMPS)/abstract_,$(SLICE_CORNERS))

$(acl_slice_STAMPS)/synth: FORCE
	@$(STAMP) $@ --log $(SLICE)/synth/synth.log \
	  --inputs $(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) $(SLOW_LIBS) \
	  -- $(call synthesize,acl_slice,$(SLICE_RTL),$(SLICE_SDC),)

$(acl_slice_STAMPS)/floorplan_script: $(acl_slice_STAMPS)/synth FORCE
	@$(STAMP) $@ --log $(SLICE)/floorplan/floorplan.log \
	  --inputs $(acl_slice_NETLIST) flow/floorplan_slice.py flow/floorplan_common.py $(acl_slice_CONFIG) \
	  -- $(call floorplan_script,acl_slice,floorplan_slice.py,$(acl_slice_LEFS))

$(acl_slice_STAMPS)/netlist: $(acl_slice_STAMPS)/floorplan_script FORCE
	@$(STAMP) $@ --log $(SLICE)/logs/netlist.log --inputs $(acl_slice_NETLIST) $(SLICE_SDC) \
	  -- $(acl_slice_FLOW) do-yosys do-1_synth

$(acl_slice_STAMPS)/floorplan: $(acl_slice_STAMPS)/netlist FORCE
	@$(STAMP) $@ --log $(SLICE)/logs/floorplan.log \
	  --inputs $(acl_slice_RESULTS)/1_synth.odb $(acl_slice_SETTINGS) \
	  $(addprefix $(acl_slice_FLOORPLAN)/,floorplan.mk macros.tcl) \
	  flow/scan_swap.tcl flow/tapcell.tcl flow/pdn_slice.tcl flow/hooks/post_floorplan.tcl \
	  -- $(acl_slice_FLOW) do-floorplan

$(acl_slice_STAMPS)/global_place: $(acl_slice_STAMPS)/floorplan FORCE
	@$(STAMP) $@ --log $(SLICE)/logs/global_place.log \
	  --inputs $(acl_slice_RESULTS)/2_floorplan.odb $(acl_slice_SETTINGS) \
	  $(acl_slice_FLOORPLAN)/pins.tcl flow/place_planned_pins.tcl flow/pin_plan/acl_slice.txt \
	  flow/scan_stitch.tcl flow/hooks/post_global_place_skip_io.tcl \
	  -- sh -c '$(acl_slice_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	            cp $(acl_slice_RESULTS)/3_3_place_gp.odb $(acl_slice_RESULTS)/3_3_place_gp_bare.odb'

$(acl_slice_STAMPS)/detail_place: $(acl_slice_STAMPS)/spares FORCE
	@$(STAMP) $@ --log $(SLICE)/logs/detail_place.log \
	  --inputs $(acl_slice_RESULTS)/3_3_place_gp.odb $(acl_slice_SETTINGS) \
	  -- $(acl_slice_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(acl_slice_STAMPS)/timing: $(acl_slice_STAMPS)/detail_place FORCE
	@$(STAMP) $@ --log $(SLICE)/reports/3_place.log \
	  --inputs $(acl_slice_RESULTS)/3_place.odb $(SLICE_SDC) $(SLICE_FUNC_SDC) flow/report_timing.tcl \
	  flow/load_stage.tcl $(acl_slice_SETTINGS) \
	  -- $(call router_session,acl_slice,3_place,reports,$(PROJECT)/flow/report_timing.tcl,$(SLICE_FUNC_SDC))

# The abstract is written from the routed slice with extracted wires, one
# session for each corner.
uppercase = $(shell echo $(1) | tr a-z A-Z)
SLICE_ABSTRACT := $(SLICE)/abstract
$(acl_slice_STAMPS)/abstract_%: $(acl_slice_STAMPS)/finish FORCE
	@$(STAMP) $@ --log $(SLICE_ABSTRACT)/$*.log \
	  --inputs $(acl_slice_RESULTS)/6_final.odb $(acl_slice_RESULTS)/6_final.sdc flow/write_abstract.tcl \
	  flow/stage_parasitics.tcl $(acl_slice_SETTINGS) \
	  -- $(call router_session,acl_slice,6_final,abstract,$(PROJECT)/flow/write_abstract.tcl,$(SLICE_SDC),\
	     ABSTRACT_CORNER=$* ABSTRACT_SDC=$(acl_slice_RESULTS)/6_final.sdc PARASITICS=extraction \
	     ABSTRACT_LIBS="$($(call uppercase,$*)_LIBS)")

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The top is synthesized with the slice as a black box and placed with the
# slice's abstract.
TOP := $(BUILD)/acl_top
SLICE_VIEWS := $(SLICE_ABSTRACT)/acl_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_ABSTRACT)/acl_slice_$(corner).lib)

# Every stage of the top times the slices through their views, so a new
# view redoes them all.
acl_top_SETTINGS += $(SLICE_VIEWS)

top: $(acl_top_STAMPS)/timing $(acl_top_STAMPS)/gds $(acl_top_STAMPS)/routed_timing $(acl_top_SPARE_MAP)

$(acl_top_STAMPS)/synth: FORCE
	@$(STAMP) $@ --log $(TOP)/synth/synth.log \
	  --inputs $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(SLOW_LIBS) \
	  -- $(call synthesize,acl_top,$(TOP_RTL),$(TOP_SDC),acl_slice)

$(acl_top_STAMPS)/floorplan_script: $(acl_top_STAMPS)/synth $(acl_slice_STAMPS)/abstract_slow FORCE
	@$(STAMP) $@ --log $(TOP)/floorplan/floorplan.log \
	  --inputs $(acl_top_NETLIST) flow/floorplan_top.py flow/floorplan_common.py $(acl_top_CONFIG) \
	  $(SLICE_ABSTRACT)/acl_slice.lef \
	  -- $(call floorplan_script,acl_top,floorplan_top.py,$(acl_top_LEFS))

$(acl_top_STAMPS)/netlist: $(acl_top_STAMPS)/floorplan_script $(addprefix $(acl_slice_STAMPS)/abstract_,$(SLICE_CORNERS)) FORCE
	@$(STAMP) $@ --log $(TOP)/logs/netlist.log --inputs $(acl_top_NETLIST) $(TOP_SDC) $(SLICE_VIEWS) \
	  -- $(acl_top_FLOW) do-yosys do-1_synth

$(acl_top_STAMPS)/floorplan: $(acl_top_STAMPS)/netlist FORCE
	@$(STAMP) $@ --log $(TOP)/logs/floorplan.log \
	  --inputs $(acl_top_RESULTS)/1_synth.odb $(acl_top_SETTINGS) \
	  $(addprefix $(acl_top_FLOORPLAN)/,floorplan.mk macros.tcl) \
	  flow/scan_swap.tcl flow/tapcell.tcl flow/pdn_top.tcl flow/hooks/pre_floorplan.tcl flow/hooks/post_floorplan.tcl \
	  -- $(acl_top_FLOW) do-floorplan

$(acl_top_STAMPS)/global_place: $(acl_top_STAMPS)/floorplan FORCE
	@$(STAMP) $@ --log $(TOP)/logs/global_place.log \
	  --inputs $(acl_top_RESULTS)/2_floorplan.odb $(acl_top_SETTINGS) \
	  $(acl_top_FLOORPLAN)/pins.tcl flow/place_planned_pins.tcl flow/pin_plan/acl_top.txt \
	  flow/scan_stitch.tcl flow/hooks/post_global_place_skip_io.tcl \
	  -- sh -c '$(acl_top_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	            cp $(acl_top_RESULTS)/3_3_place_gp.odb $(acl_top_RESULTS)/3_3_place_gp_bare.odb'

$(acl_top_STAMPS)/detail_place: $(acl_top_STAMPS)/spares FORCE
	@$(STAMP) $@ --log $(TOP)/logs/detail_place.log \
	  --inputs $(acl_top_RESULTS)/3_3_place_gp.odb $(acl_top_SETTINGS) \
	  -- $(acl_top_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(acl_top_STAMPS)/timing: $(acl_top_STAMPS)/detail_place FORCE
	@$(STAMP) $@ --log $(TOP)/reports/3_place.log \
	  --inputs $(acl_top_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_FUNC_SDC) flow/report_timing.tcl \
	  flow/load_stage.tcl $(acl_top_SETTINGS) \
	  -- $(call router_session,acl_top,3_place,reports,$(PROJECT)/flow/report_timing.tcl,$(TOP_FUNC_SDC))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The slice through global placement, its checks, and the proof that the
# placed netlist still matches the RTL.
ci-flow: check-acl_slice
	$(call equivalence,acl_slice,3_3_place_gp,$(SLICE_RTL))

# The top's placed netlist against its RTL, with the slices as boxes. Clock
# muxes pass clk while test_mode is low, and the comparison starts from the
# resets, as the ECO's does (flow/eco.mk says why).
.PHONY: equivalence-top
equivalence-top: $(acl_top_STAMPS)/spares
	$(call equivalence,acl_top,3_3_place_gp,$(TOP_RTL),--blackbox acl_slice \
	  --clocks clk tck scan_clk --constants scan_en=0 test_mode=0 --reset rst_n=0 trst_n=0 --reset-cycles 4)

# Stage checks after global placement, whose log check must also be seen to
# fail on the log with a generated clock without a source, and with a
# summary line that it has no pattern for, planted before its last line;
# and the floorplan check, which must
# also be seen to fail on a moved macro and, at the top, on a port register
# moved to the die's south-east corner, on a spare group moved into a macro's halo, and
# on a port moved out of its edge's window.
# The failing runs go first, so that they are seen
# even while the placed level itself fails. The top's action table is moved
# north by 60 um, into the south port windows' rows.
acl_slice_MOVED_MACRO := 0 5.0
acl_top_MOVED_MACRO   := 0 60.0
acl_top_MOVED_REGISTER = ! $(call check_floorplan,acl_top,--move-register 0) \
  > $(BUILD)/acl_top/checks/moved_register.log 2>&1 && \
  grep -q "^FAIL  broadcast registers of u_slice_port0 " $(BUILD)/acl_top/checks/moved_register.log

# A port moved out of its place: at the slice, a scan input out of the east
# edge's window; at the top, a key pin out of the channel's height.
acl_slice_MOVED_PORT := scan_in[0] 60.0
acl_slice_PORT_FAIL  := every port in the east edge's window
acl_top_MOVED_PORT   := in_data[0] 30.0
acl_top_PORT_FAIL    := keys, clock and reset on the west edge within the channel

define level_checks
.PHONY: check-$(1)
check-$(1): $$($(1)_STAMPS)/spares
	mkdir -p $(BUILD)/$(1)/checks
	$$(call router_session,$(1),3_3_place_gp,checks,$(PROJECT)/flow/checks.tcl,$(2)) \
	  > $(BUILD)/$(1)/checks/3_3_place_gp.log 2>&1 || true
	$(PYTHON) flow/check_log.py $(BUILD)/$(1)/checks/3_3_place_gp.log
	sed 's/^CHECKS DONE/Warning: There is 1 generated clock not connected to a clock source.\n  planted\nCHECKS DONE/' \
	  $(BUILD)/$(1)/checks/3_3_place_gp.log > $(BUILD)/$(1)/checks/generated_clock.log
	! $(PYTHON) flow/check_log.py $(BUILD)/$(1)/checks/generated_clock.log > $(BUILD)/$(1)/checks/generated_clock.out
	grep -q "^FAIL generated clocks without a source" $(BUILD)/$(1)/checks/generated_clock.out
	sed 's/^CHECKS DONE/Warning: There are 2 register\/latch pins with multiple clocks.\nCHECKS DONE/' \
	  $(BUILD)/$(1)/checks/3_3_place_gp.log > $(BUILD)/$(1)/checks/unread_finding.log
	! $(PYTHON) flow/check_log.py $(BUILD)/$(1)/checks/unread_finding.log > $(BUILD)/$(1)/checks/unread_finding.out
	grep -q "^FAIL unread finding" $(BUILD)/$(1)/checks/unread_finding.out
	$$(call router_session,$(1),2_floorplan,checks,$(PROJECT)/flow/write_def.tcl,$(2)) \
	  > $(BUILD)/$(1)/checks/2_floorplan.log 2>&1
	! $$(call check_floorplan,$(1),--move-macro $$($(1)_MOVED_MACRO)) > $(BUILD)/$(1)/checks/moved_macro.log 2>&1
	grep -q "passed, [1-9][0-9]* failed" $(BUILD)/$(1)/checks/moved_macro.log
	$$($(1)_MOVED_REGISTER)
	! $$(call check_floorplan,$(1),--move-spare) > $(BUILD)/$(1)/checks/moved_spare.log 2>&1
	grep -q "^FAIL  no spare group lies in a macro halo" $(BUILD)/$(1)/checks/moved_spare.log
	! $$(call check_floorplan,$(1),--move-port $$($(1)_MOVED_PORT)) > $(BUILD)/$(1)/checks/moved_port.log 2>&1
	grep -q "^FAIL  $$($(1)_PORT_FAIL)" $(BUILD)/$(1)/checks/moved_port.log
	$$(call check_floorplan,$(1),)
endef
$(eval $(call level_checks,acl_slice,$(SLICE_SDC)))
$(eval $(call level_checks,acl_top,$(TOP_SDC)))

# Release sign-off: both levels rebuilt, the sign-off of each level in turn,
# and the project's own scripts, with the time and peak memory of each step
.PHONY: signoff signoff-release
signoff:
	$(PYTHON) tests/release/signoff_all.py

signoff-release:
	$(PYTHON) tests/release/signoff_all.py --release

# Proof behind the test modes' dropped removal checks at the reset
# synchronizers, and its run on a bypass with the select swapped, which
# must fail with status 1 (2 is a run that did not finish)
.PHONY: proofs proofs-bad
proofs:
	$(PYTHON) tests/formal/reset_bypass.py --out $(BUILD)/formal/reset_bypass

proofs-bad:
	mkdir -p $(BUILD)/formal/bad
	sed 's/\.A2 (test_mode_n)/.A2 (test_mode)/; s/\.B2 (test_mode)/.B2 (test_mode_n)/' \
	  rtl/common/acl_reset_mux.sv > $(BUILD)/formal/bad/acl_reset_mux.sv
	$(PYTHON) tests/formal/reset_bypass.py --mux $(BUILD)/formal/bad/acl_reset_mux.sv \
	  --out $(BUILD)/formal/bad; test $$? -eq 1

# Chain counts of both levels against the 5% balance
chain-counts: $(acl_slice_STAMPS)/synth $(acl_top_STAMPS)/synth
	$(PYTHON) flow/chain_counts.py --slice $(acl_slice_NETLIST) --top $(acl_top_NETLIST) \
	  --slice-chains $(SLICE_CHAINS) --top-chains $(TOP_CHAINS) \
	  --slice-exclude $(foreach p,$(SLICE_SCAN_EXCLUDE),'$(p)') --top-exclude $(foreach p,$(TOP_SCAN_EXCLUDE),'$(p)')

# Early sign-off: the slice from its placed DEF, the top from its netlist
early-slice: $(acl_slice_STAMPS)/spares
	mkdir -p $(SLICE)/early
	$(call router_session,acl_slice,3_3_place_gp,early,$(PROJECT)/flow/write_def.tcl,) \
	  > $(SLICE)/early/write_def.log 2>&1
	signoff run signoff/acl_slice.toml --early $(SLICE)/early/3_3_place_gp.def

early-top: $(acl_top_STAMPS)/synth $(addprefix $(acl_slice_STAMPS)/abstract_,$(SLICE_CORNERS))
	signoff run signoff/acl_top.toml --early $(acl_top_NETLIST)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The router draws no pictures, so OpenROAD renders the routed DEF, large
# enough that every cell is drawn, and KLayout scales it down.
IMAGES := $(PROJECT)/doc/images
IMAGE_WIDTH := 480
acl_slice_RENDER_WIDTH := 1200
acl_top_RENDER_WIDTH   := 2400
images: $(IMAGES)/acl_slice.png $(IMAGES)/acl_top.png

define picture
$(IMAGES)/$(1).png: $(BUILD)/$(1)/stamps/finish flow/save_image.tcl flow/scale_image.py
	mkdir -p $$(@D) $(BUILD)/$(1)/images
	env QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$$($(1)_LEFS)" IMAGE_DEF=$$($(1)_RESULTS)/6_final.def \
	  IMAGE_WIDTH=$$($(1)_RENDER_WIDTH) IMAGE_FILE=$(BUILD)/$(1)/images/$(1)_large.png \
	  $(OPENROAD) -exit $(PROJECT)/flow/save_image.tcl > $(BUILD)/$(1)/images/image.log 2>&1
	env QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(BUILD)/$(1)/images/$(1)_large.png -rd target=$$@ \
	  -rd width=$(IMAGE_WIDTH) -r $(PROJECT)/flow/scale_image.py
endef
$(foreach level,acl_slice acl_top,$(eval $(call picture,$(level))))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Chip integration takes each routed level as a hard macro. Its views go to
# build/handoff/<level>, and the logs and checks behind them to
# build/handoff/work.
HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_BAD     := $(HANDOFF_WORK)/bad
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift capture mbist

include $(PROJECT)/tools/handoff.mk

.PHONY: handoff handoff-acl_slice handoff-acl_top handoff-reports handoff-bad
handoff: handoff-acl_slice handoff-acl_top test-views

# The scan and BIST descriptions come from test-views, which
# flow/test_views.mk defines. They read the routed netlists, so they wait
# for both levels to finish. Without that file the hand-off stops here, so
# that a missing description is never passed over.
test-views: $(acl_slice_STAMPS)/finish $(acl_top_STAMPS)/finish
ifeq ($(wildcard $(PROJECT)/flow/test_views.mk),)
test-views:
	@echo "test-views: flow/test_views.mk is missing, so the scan and BIST descriptions cannot be written" >&2
	@exit 1
endif

# The top's abstract is written like the slice's, one corner a session.
TOP_ABSTRACT := $(TOP)/abstract
$(acl_top_STAMPS)/abstract_%: $(acl_top_STAMPS)/finish FORCE
	@$(STAMP) $@ --log $(TOP_ABSTRACT)/$*.log \
	  --inputs $(acl_top_RESULTS)/6_final.odb $(acl_top_RESULTS)/6_final.sdc flow/write_abstract.tcl \
	  flow/stage_parasitics.tcl $(acl_top_SETTINGS) $(SLICE_ABSTRACT)/acl_slice_$*.lib \
	  -- $(call router_session,acl_top,6_final,abstract,$(PROJECT)/flow/write_abstract.tcl,$(TOP_SDC),\
	     ABSTRACT_CORNER=$* ABSTRACT_SDC=$(acl_top_RESULTS)/6_final.sdc PARASITICS=extraction \
	     ABSTRACT_LIBS="$($(call uppercase,$*)_LIBS) $(SLICE_ABSTRACT)/acl_slice_$*.lib")

# Timing views of each corner. The top reads the slice's own.
acl_slice_TYPICAL_LIBS := $(TYPICAL_LIBS)
acl_top_TYPICAL_LIBS   := $(TYPICAL_LIBS) $(SLICE_ABSTRACT)/acl_slice_typical.lib
handoff_libs = $($(1)_$(call uppercase,$(2))_LIBS)

# ASAP7 has one set of RC rules, and sign-off extracts its slow, typical
# and fast corners alike from it. Each corner still gets a SPEF of its own,
# extracted in a session of its own.
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# $(1) level, $(2) corner
define handoff_parasitics
$(HANDOFF)/$(1)/$(1)_$(2).spef: $$($(1)_STAMPS)/finish FORCE
	rm -f $$@
	mkdir -p $(HANDOFF_WORK)/$(1)
	$$(call handoff_session,$(1),$(PROJECT)/flow/write_parasitics.tcl,EXTRACT_CORNER=$(2) \
	  EXTRACT_RULES=$(EXTRACTION_RULES) SPEF_FILE=$$@) > $(HANDOFF_WORK)/$(1)/$(2)_spef.log 2>&1
endef

# The mode's committed constraints are timed on the corner's parasitics,
# read first as sign-off reads them, and written out resolved from the same
# session. Each corner gets an SDC of its own, because the port delays count
# from the register nearest that corner's mean clock arrival, and the
# corners pick different registers. Each file is then timed alone at its
# own corner.
# $(1) level, $(2) mode, $(3) corner
define handoff_mode
$(HANDOFF_WORK)/$(1)/$(2)_$(3)_project.log: $(HANDOFF)/$(1)/$(1)_$(3).spef FORCE
	rm -f $$@ $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
	$$(call handoff_session,$(1),$(PROJECT)/flow/write_mode_sdc.tcl,MODE_SDC=$(PROJECT)/sdc/$(1)_$(2).sdc \
	  SPEF_FILE=$(HANDOFF)/$(1)/$(1)_$(3).spef TIMING_LIBS="$$(call handoff_libs,$(1),$(3))" \
	  SLACK_LABEL=$(2)_$(3) WRITE_SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc) > $$@ 2>&1

$(HANDOFF_WORK)/$(1)/$(2)_$(3)_handoff.log: $(HANDOFF_WORK)/$(1)/$(2)_$(3)_project.log FORCE
	$$(call handoff_session,$(1),$(PROJECT)/flow/read_handoff_sdc.tcl,HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
	  SPEF_FILE=$(HANDOFF)/$(1)/$(1)_$(3).spef TIMING_LIBS="$$(call handoff_libs,$(1),$(3))" \
	  SLACK_LABEL=$(2)_$(3)) > $$@ 2>&1
endef

# A mode's hand-off SDCs pass when each holds nothing but SDC commands with
# literal values, loads with no unmatched object, and times at its corner
# as the committed constraints do, to 0.1 ps in setup and hold slack.
# $(1) level, $(2) mode
define handoff_mode_check
.PHONY: handoff-sdc-$(1)-$(2)
handoff-sdc-$(1)-$(2): $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(2)_$(corner)_handoff.log)
	$(PYTHON) flow/check_handoff_sdc.py $(foreach corner,$(HANDOFF_CORNERS),--pair $(corner) \
	  $(HANDOFF)/$(1)/$(1)_$(2)_$(corner).sdc $(HANDOFF_WORK)/$(1)/$(2)_$(corner)_project.log \
	  $(HANDOFF_WORK)/$(1)/$(2)_$(corner)_handoff.log) --allow $(HANDOFF_SDC_ALLOW) \
	  > $(HANDOFF_WORK)/$(1)/$(2)_sdc_check.txt; status=$$$$?; cat $(HANDOFF_WORK)/$(1)/$(2)_sdc_check.txt; \
	  exit $$$$status
endef

# GDS, LEF, the Liberty of each corner and the routed netlist are copied
# from the flow. The check compares the LEF with each Liberty view, each
# view's conditions with its corner's cells, and the clock-to-output of
# every output across the corners.
# $(1) level
define handoff_level
handoff-$(1): $$($(1)_STAMPS)/gds $$($(1)_SPARE_MAP) $(addprefix $$($(1)_STAMPS)/abstract_,$(HANDOFF_CORNERS)) \
              $(addprefix handoff-sdc-$(1)-,$(HANDOFF_MODES))
	cp $$($(1)_GDS) $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/abstract/$(1).lef $(HANDOFF)/$(1)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cp $$($(1)_RESULTS)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $$($(1)_SPARE_MAP) $(HANDOFF)/$(1)/
	$(PYTHON) flow/check_views.py --lef $(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),\
	  --view $(corner) $(HANDOFF)/$(1)/$(1)_$(corner).lib $$(firstword $$(call handoff_libs,$(1),$(corner)))) \
	  > $(HANDOFF_WORK)/$(1)/views_check.txt; status=$$$$?; cat $(HANDOFF_WORK)/$(1)/views_check.txt; \
	  exit $$$$status
endef

$(foreach level,acl_slice acl_top,\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,$(level),$(corner))))\
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_check,$(level),$(mode)))\
    $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mode,$(level),$(mode),$(corner)))))\
  $(eval $(call handoff_level,$(level))))

# ----------------------------------------------------------------------------
# Hand-off SPEF against sign-off's extraction
# ----------------------------------------------------------------------------
# Each corner's SPEF is compared with sign-off's of the same corner, as both
# stand in the build, and the level is timed in the functional mode on each
# file. The router's extraction reads 7 to 8% more capacitance than
# sign-off's, for the reasons given in the Maringa-ACL integration notes,
# section 1.7.
SIGNOFF_SPEF_slow    := SS
SIGNOFF_SPEF_typical := TT
SIGNOFF_SPEF_fast    := FF
SPEF_RATIO           := 0.97 1.12
signoff_spef = $(BUILD)/signoff/$(1)/parasitics/$(SIGNOFF_SPEF_$(2)).spef

.PHONY: handoff-spef handoff-spef-bad
handoff-spef: $(foreach level,acl_slice acl_top,\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)/spef_compare_$(corner).txt))

# The session's status goes into its log, and the comparison fails unless
# it is 0.
# $(1) level, $(2) corner, $(3) log, $(4) SPEF file
define spef_timing
$(3): FORCE
	mkdir -p $$(@D)
	$$(call handoff_session,$(1),$(PROJECT)/flow/spef_slack.tcl,MODE_SDC=$(PROJECT)/sdc/$(1)_func.sdc \
	  SPEF_FILE=$(4) TIMING_LIBS="$$(call handoff_libs,$(1),$(2))" SLACK_LABEL=func_$(2)) \
	  > $$@ 2>&1; echo "session exit $$$$?" >> $$@
endef

# $(1) level, $(2) corner
define spef_compare
$(call spef_timing,$(1),$(2),$(HANDOFF_WORK)/$(1)/spef_$(2)_handoff.log,$(HANDOFF)/$(1)/$(1)_$(2).spef)
$(call spef_timing,$(1),$(2),$(HANDOFF_WORK)/$(1)/spef_$(2)_signoff.log,$(call signoff_spef,$(1),$(2)))

$(HANDOFF_WORK)/$(1)/spef_compare_$(2).txt: $(HANDOFF_WORK)/$(1)/spef_$(2)_handoff.log \
                                           $(HANDOFF_WORK)/$(1)/spef_$(2)_signoff.log FORCE
	$(PYTHON) flow/compare_spef.py --level $(1) --corner $(2) --ratio $(SPEF_RATIO) \
	  --handoff $(HANDOFF)/$(1)/$(1)_$(2).spef --signoff $(call signoff_spef,$(1),$(2)) \
	  --handoff-timing $(HANDOFF_WORK)/$(1)/spef_$(2)_handoff.log \
	  --signoff-timing $(HANDOFF_WORK)/$(1)/spef_$(2)_signoff.log --out $$@
endef

$(foreach level,acl_slice acl_top,\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call spef_compare,$(level),$(corner)))))

# The comparison must fail on the slice's slow SPEF with the clk net
# deleted, with every capacitance doubled, and with its unit doubled. The
# same file in nF and kohm must give the figures of the file itself. The
# slice's summary must fail without a comparison, and with the failed one.
SPEF_BAD_SOURCE  := $(HANDOFF)/acl_slice/acl_slice_slow.spef
SPEF_BAD_COMPARE := $(PYTHON) flow/compare_spef.py --level acl_slice --corner slow --ratio $(SPEF_RATIO) \
  --signoff $(call signoff_spef,acl_slice,slow)

$(HANDOFF_BAD)/missing_net.spef: FORCE
	mkdir -p $(@D)
	index=$$(sed -n 's/^\*\([0-9]*\) clk$$/\1/p' $(SPEF_BAD_SOURCE)); test -n "$$index" && \
	  sed "/^\*D_NET \*$$index /,/^\*END/d" $(SPEF_BAD_SOURCE) > $@

$(eval $(call spef_timing,acl_slice,slow,$(HANDOFF_BAD)/missing_net.log,$(HANDOFF_BAD)/missing_net.spef))
$(HANDOFF_BAD)/missing_net.log: $(HANDOFF_BAD)/missing_net.spef

handoff-spef-bad: $(HANDOFF_BAD)/missing_net.log $(HANDOFF_WORK)/acl_slice/spef_slow_signoff.log
	! $(SPEF_BAD_COMPARE) --handoff $(HANDOFF_BAD)/missing_net.spef --handoff-timing $(HANDOFF_BAD)/missing_net.log \
	  --signoff-timing $(HANDOFF_WORK)/acl_slice/spef_slow_signoff.log --out $(HANDOFF_BAD)/missing_net.txt
	grep -q "nets FAIL: .* 1 lost: clk " $(HANDOFF_BAD)/missing_net.txt
	grep -q "annotation FAIL: no parasitics on clk " $(HANDOFF_BAD)/missing_net.txt
	awk '/^\*D_NET/ { $$3 *= 2 } /^\*CAP/ { cap = 1; print; next } /^\*(RES|END|INDUC)/ { cap = 0 } \
	  cap && NF >= 3 { $$NF *= 2 } { print }' $(SPEF_BAD_SOURCE) > $(HANDOFF_BAD)/doubled.spef
	! $(SPEF_BAD_COMPARE) --handoff $(HANDOFF_BAD)/doubled.spef --out $(HANDOFF_BAD)/doubled.txt
	grep -q "capacitance FAIL: .* ratio 2\." $(HANDOFF_BAD)/doubled.txt
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 2 PF/' $(SPEF_BAD_SOURCE) > $(HANDOFF_BAD)/unit_doubled.spef
	! $(SPEF_BAD_COMPARE) --handoff $(HANDOFF_BAD)/unit_doubled.spef --out $(HANDOFF_BAD)/unit_doubled.txt
	grep -q "capacitance FAIL: .* ratio 2\." $(HANDOFF_BAD)/unit_doubled.txt
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.001 NF/; s/^\*R_UNIT 1 OHM$$/*R_UNIT 0.001 KOHM/' $(SPEF_BAD_SOURCE) \
	  > $(HANDOFF_BAD)/nanofarad.spef
	$(SPEF_BAD_COMPARE) --handoff $(HANDOFF_BAD)/nanofarad.spef --out $(HANDOFF_BAD)/nanofarad.txt
	$(SPEF_BAD_COMPARE) --handoff $(SPEF_BAD_SOURCE) --out $(HANDOFF_BAD)/picofarad.txt
	sed '/^Hand-off SPEF:/d' $(HANDOFF_BAD)/nanofarad.txt > $(HANDOFF_BAD)/nanofarad_body.txt
	sed '/^Hand-off SPEF:/d' $(HANDOFF_BAD)/picofarad.txt > $(HANDOFF_BAD)/picofarad_body.txt
	cmp $(HANDOFF_BAD)/nanofarad_body.txt $(HANDOFF_BAD)/picofarad_body.txt
	! $(call handoff_report,acl_slice,$(BUILD)/signoff/acl_slice/report.json,$(HANDOFF_BAD)/no_spef_signoff.txt,\
	  --select slice --spef $(HANDOFF_BAD)/spef_compare_none.txt) > $(HANDOFF_BAD)/no_spef.txt
	grep -q "missing source .*spef_compare_none.txt" $(HANDOFF_BAD)/no_spef.txt
	! $(call handoff_report,acl_slice,$(BUILD)/signoff/acl_slice/report.json,$(HANDOFF_BAD)/lost_net_signoff.txt,\
	  --select slice --spef $(HANDOFF_BAD)/missing_net.txt) > $(HANDOFF_BAD)/lost_net.txt
	grep -q "FAIL .*missing_net.txt: SPEF acl_slice slow nets FAIL" $(HANDOFF_BAD)/lost_net.txt
	@echo "6 passed, 0 failed"

# ----------------------------------------------------------------------------
# Hand-off reports
# ----------------------------------------------------------------------------
# The release run signs off the views after they are written, so its
# results are collected by a target of their own. A level's summary needs
# every source, the sign-off must have judged the hand-off's own layout,
# and every target result and SPEF comparison must postdate it. The slice's
# summary keeps the target lines that name a slice.
HANDOFF_TARGET_RESULTS = $(addprefix $(TARGETS_OUT)/,floorplan/targets.txt phases/shift_phases_slow.txt \
  phases/shift_phases_fast.txt chains/scan_chains.txt cells/cell_mix.txt power/acl_slice.txt \
  power/acl_top.txt power/compare.txt sram/compare.txt \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,flat/flat_$(mode)_$(corner).txt)))
project_relative = $(patsubst $(PROJECT)/%,%,$(1))

# $(1) level, $(2) sign-off report, $(3) summary, $(4) further options
handoff_report = $(PYTHON) flow/handoff_reports.py --level $(1) --report $(2) \
  --same $($(1)_RESULTS)/6_final.def $(call project_relative,$($(1)_RESULTS)/6_final.def) \
  --same $(HANDOFF)/$(1)/$(1).gds $(call project_relative,$($(1)_GDS)) \
  --targets $(HANDOFF_TARGET_RESULTS) --newer-than $($(1)_RESULTS)/6_final.def \
  --spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/spef_compare_$(corner).txt) --out $(3) $(4)

# The top's sign-off reads the slice's LEF and Liberty, which must be the
# hand-off's.
SLICE_HANDOFF_VIEWS := acl_slice.lef $(foreach corner,$(HANDOFF_CORNERS),acl_slice_$(corner).lib)

handoff-reports:
	$(call handoff_report,acl_slice,$(BUILD)/signoff/acl_slice/report.json,\
	  $(HANDOFF)/acl_slice/acl_slice_signoff.txt,--select slice)
	$(call handoff_report,acl_top,$(BUILD)/signoff/acl_top/report.json,$(HANDOFF)/acl_top/acl_top_signoff.txt,\
	  $(foreach view,$(SLICE_HANDOFF_VIEWS),--same $(HANDOFF)/acl_slice/$(view) $(call project_relative,$(SLICE_ABSTRACT)/$(view))))

# Each hand-off check must fail on one bad input: a pin that the slice
# lacks, a budget held in a variable, the fast corner's SDC with 1 ps more
# hold uncertainty than the project's constraints, the slow view given as
# the fast one, and a sign-off report that is not there. The slow corner's
# SDC timed at the fast corner also fails where the corners pick different
# reference pins, but on release 2.0's slice it differed in setup alone,
# by 0.3 ps, so it is not the planted case.
handoff-bad: handoff-acl_slice
	mkdir -p $(HANDOFF_BAD)
	sed '$$a set_false_path -to [get_pins {u_missing/D}]' $(HANDOFF)/acl_slice/acl_slice_func_slow.sdc \
	  > $(HANDOFF_BAD)/missing_pin.sdc
	$(call handoff_session,acl_slice,$(PROJECT)/flow/read_handoff_sdc.tcl,HANDOFF_SDC=$(HANDOFF_BAD)/missing_pin.sdc \
	  SPEF_FILE=$(HANDOFF)/acl_slice/acl_slice_slow.spef TIMING_LIBS="$(acl_slice_SLOW_LIBS)" \
	  SLACK_LABEL=func_slow) > $(HANDOFF_BAD)/missing_pin.log 2>&1
	! $(PYTHON) flow/check_handoff_sdc.py --pair slow $(HANDOFF_BAD)/missing_pin.sdc \
	  $(HANDOFF_WORK)/acl_slice/func_slow_project.log $(HANDOFF_BAD)/missing_pin.log \
	  --allow $(HANDOFF_SDC_ALLOW) > $(HANDOFF_BAD)/missing_pin.txt
	grep -q "u_missing/D" $(HANDOFF_BAD)/missing_pin.txt
	sed '1i set port_budget 200' $(HANDOFF)/acl_slice/acl_slice_func_slow.sdc \
	  | sed 's/^set_input_delay 200.0000 /set_input_delay $$port_budget /' > $(HANDOFF_BAD)/variable.sdc
	! $(PYTHON) flow/check_handoff_sdc.py --pair slow $(HANDOFF_BAD)/variable.sdc \
	  $(HANDOFF_WORK)/acl_slice/func_slow_project.log $(HANDOFF_WORK)/acl_slice/func_slow_handoff.log \
	  > $(HANDOFF_BAD)/variable.txt
	grep -q "variable substitution" $(HANDOFF_BAD)/variable.txt
	awk '$$1 == "set_clock_uncertainty" && $$2 == "-hold" && $$4 == "clk" { $$3 = sprintf("%.4f", $$3 + 1) } \
	  { print }' $(HANDOFF)/acl_slice/acl_slice_func_fast.sdc > $(HANDOFF_BAD)/hold_uncertainty.sdc
	! cmp -s $(HANDOFF)/acl_slice/acl_slice_func_fast.sdc $(HANDOFF_BAD)/hold_uncertainty.sdc
	$(call handoff_session,acl_slice,$(PROJECT)/flow/read_handoff_sdc.tcl,\
	  HANDOFF_SDC=$(HANDOFF_BAD)/hold_uncertainty.sdc SPEF_FILE=$(HANDOFF)/acl_slice/acl_slice_fast.spef \
	  TIMING_LIBS="$(acl_slice_FAST_LIBS)" SLACK_LABEL=func_fast) > $(HANDOFF_BAD)/hold_uncertainty.log 2>&1
	! $(PYTHON) flow/check_handoff_sdc.py --pair fast $(HANDOFF_BAD)/hold_uncertainty.sdc \
	  $(HANDOFF_WORK)/acl_slice/func_fast_project.log $(HANDOFF_BAD)/hold_uncertainty.log \
	  --allow $(HANDOFF_SDC_ALLOW) > $(HANDOFF_BAD)/hold_uncertainty.txt
	grep -q "^FAIL fast hold: " $(HANDOFF_BAD)/hold_uncertainty.txt
	! $(PYTHON) flow/check_views.py --lef $(HANDOFF)/acl_slice/acl_slice.lef \
	  --view slow $(HANDOFF)/acl_slice/acl_slice_slow.lib $(firstword $(acl_slice_SLOW_LIBS)) \
	  --view fast $(HANDOFF)/acl_slice/acl_slice_slow.lib $(firstword $(acl_slice_FAST_LIBS)) \
	  > $(HANDOFF_BAD)/slow_as_fast.txt
	grep -q "fast is not faster than slow" $(HANDOFF_BAD)/slow_as_fast.txt
	! $(call handoff_report,acl_slice,$(HANDOFF_BAD)/report.json,$(HANDOFF_BAD)/no_report_signoff.txt,\
	  --select slice) > $(HANDOFF_BAD)/no_report.txt
	grep -q "missing source" $(HANDOFF_BAD)/no_report.txt
	@echo "5 passed, 0 failed"

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------
# Release 2.1 keeps release 2.0's outlines and pins at both levels. The plan
# in flow/pin_plan/ is written by flow/pin_plan.py from release 2.0's
# abstracts (make pin-plan PIN_PLAN_BUILD=<release 2.0 build>), and each
# routed level's abstract is compared with it. The bad case moves one pin
# of each abstract by one track and must fail.
PIN_PLAN_RELEASE := 2.0
PIN_PLAN_BUILD   ?= $(BUILD)
.PHONY: pin-plan check-pin-plan check-pin-plan-bad
pin-plan:
	for level in acl_slice acl_top; do \
	  $(PYTHON) flow/pin_plan.py --release $(PIN_PLAN_RELEASE) $(PIN_PLAN_BUILD)/$$level/abstract/$$level.lef \
	    > flow/pin_plan/$$level.txt || exit 1; done

check-pin-plan: $(acl_slice_STAMPS)/abstract_slow $(acl_top_STAMPS)/abstract_slow
	for level in acl_slice acl_top; do \
	  $(PYTHON) tests/flow/check_pin_plan.py --plan flow/pin_plan/$$level.txt \
	    $(BUILD)/$$level/abstract/$$level.lef || exit 1; done

check-pin-plan-bad: $(acl_slice_STAMPS)/abstract_slow $(acl_top_STAMPS)/abstract_slow
	mkdir -p $(BUILD)/pin_plan_bad
	for level in acl_slice acl_top; do \
	  awk '/^  PIN / && !pin && !/VDD|VSS/ { pin = 1 } pin == 1 && /^ *RECT / { $$2 = $$2 + 0.144; $$4 = $$4 + 0.144; pin = 2 } { print }' \
	    $(BUILD)/$$level/abstract/$$level.lef > $(BUILD)/pin_plan_bad/$$level.lef; \
	  ! $(PYTHON) tests/flow/check_pin_plan.py --plan flow/pin_plan/$$level.txt \
	    $(BUILD)/pin_plan_bad/$$level.lef > $(BUILD)/pin_plan_bad/$$level.log || exit 1; \
	  grep -q "^FAIL pin plan .* 2 differ" $(BUILD)/pin_plan_bad/$$level.log || exit 1; done

# ----------------------------------------------------------------------------
# Setup endpoints by unit
# ----------------------------------------------------------------------------
# Every setup endpoint under the goal of each routed level and core mode at
# the slow corner, grouped by start and end unit. PATH_GROUPS_BUILD points
# at another build, such as a release's, to read its layout against this
# checkout's constraints.
PATH_GROUPS_BUILD ?= $(BUILD)
PATH_GROUPS_OUT   ?= $(BUILD)/path_groups
PATH_GROUPS_LIMIT := 30
path_groups_libs = $(if $(filter acl_top,$(1)),$(SLOW_LIBS) $(PATH_GROUPS_BUILD)/acl_slice/abstract/acl_slice_slow.lib,$(SLOW_LIBS))
.PHONY: path-groups
path-groups:
	mkdir -p $(PATH_GROUPS_OUT)
	@for level in acl_slice acl_top; do for mode in func mbist; do \
	  results=$(PATH_GROUPS_BUILD)/$$level/orfs/results/asap7/$$level/base; \
	  libs="$(SLOW_LIBS)"; [ $$level = acl_top ] && libs="$(call path_groups_libs,acl_top)"; \
	  env PROJECT=$(PROJECT) DESIGN=$$level RESULTS=$$results STAGE=6_final OUT=$(PATH_GROUPS_OUT) \
	    STAGE_SDC=$(PROJECT)/sdc/$${level}_$$mode.sdc TIMING_LIBS="$$libs" PLATFORM_DIR=$(PLATFORM_DIR) \
	    CLOCK_TREE=1 STAGE_SPEF=$(PATH_GROUPS_BUILD)/$$level/reports/6_final.spef \
	    PATH_GROUPS_LIMIT=$(PATH_GROUPS_LIMIT) PATH_GROUPS_OUT=$(PATH_GROUPS_OUT)/$${level}_$$mode.tsv \
	    $(ROUTER_EXE) -exit -no_init -threads $(THREADS) $(PROJECT)/flow/path_groups.tcl \
	    > $(PATH_GROUPS_OUT)/$${level}_$$mode.log 2>&1 || { tail $(PATH_GROUPS_OUT)/$${level}_$$mode.log; exit 1; }; \
	  $(PYTHON) flow/path_groups.py --title "$$level, $$mode, SS" $(PATH_GROUPS_OUT)/$${level}_$$mode.tsv \
	    > $(PATH_GROUPS_OUT)/$${level}_$$mode.rst || exit 1; \
	  $(PYTHON) flow/path_groups.py --title "$$level, $$mode, SS, under $(PATH_GROUPS_LIMIT) ps" \
	    --limit $(PATH_GROUPS_LIMIT) $(PATH_GROUPS_OUT)/$${level}_$$mode.tsv > $(PATH_GROUPS_OUT)/$${level}_$${mode}_goal.rst || exit 1; \
	  grep -h "endpoints below" $(PATH_GROUPS_OUT)/$${level}_$$mode*.rst; \
	done; done

# Hold cells of each routed level by the start and end unit of the worst
# hold path through each, in shift and function mode at FF
.PHONY: hold-groups
hold-groups:
	mkdir -p $(PATH_GROUPS_OUT)
	@for level in acl_slice acl_top; do for mode in shift func; do \
	  results=$(PATH_GROUPS_BUILD)/$$level/orfs/results/asap7/$$level/base; \
	  libs="$(FAST_LIBS)"; [ $$level = acl_top ] && libs="$(FAST_LIBS) $(PATH_GROUPS_BUILD)/acl_slice/abstract/acl_slice_fast.lib"; \
	  env PROJECT=$(PROJECT) DESIGN=$$level RESULTS=$$results STAGE=6_final OUT=$(PATH_GROUPS_OUT) \
	    STAGE_SDC=$(PROJECT)/sdc/$${level}_$$mode.sdc TIMING_LIBS="$$libs" PLATFORM_DIR=$(PLATFORM_DIR) \
	    CLOCK_TREE=1 STAGE_SPEF=$(PATH_GROUPS_BUILD)/$$level/reports/6_final.spef \
	    PATH_GROUPS_OUT=$(PATH_GROUPS_OUT)/$${level}_hold_$$mode.tsv \
	    $(ROUTER_EXE) -exit -no_init -threads $(THREADS) $(PROJECT)/flow/hold_groups.tcl \
	    > $(PATH_GROUPS_OUT)/$${level}_hold_$$mode.log 2>&1 || { tail $(PATH_GROUPS_OUT)/$${level}_hold_$$mode.log; exit 1; }; \
	  $(PYTHON) flow/path_groups.py --area --title "$$level, hold cells by worst $$mode path, FF" \
	    $(PATH_GROUPS_OUT)/$${level}_hold_$$mode.tsv > $(PATH_GROUPS_OUT)/$${level}_hold_$$mode.rst || exit 1; \
	  grep -h "hold cells," $(PATH_GROUPS_OUT)/$${level}_hold_$$mode.rst; \
	done; done

# ----------------------------------------------------------------------------
# Sign-off timing of the routed levels
# ----------------------------------------------------------------------------
.PHONY: signoff-timing-slice signoff-timing-top
signoff-timing-slice: $(acl_slice_STAMPS)/finish
	signoff run signoff/acl_slice.toml --only slack,electrical --out $(BUILD)/backend/slice_timing

signoff-timing-top: $(acl_top_STAMPS)/finish
	signoff run signoff/acl_top.toml --only slack,electrical --out $(BUILD)/backend/top_timing

# Feed points of the top's bumps for the sign-off power sources
.PHONY: bumps
bumps: $(acl_top_STAMPS)/finish
	$(PYTHON) flow/bumps.py $(acl_top_RESULTS)/6_final.def

clean-flow:
	rm -rf $(acl_slice_DIR) $(acl_top_DIR)

# The target scripts name the levels' results in their rules, so they are
# read once the levels are defined.
-include $(PROJECT)/tools/targets.mk

# Metal-only ECOs on a released database
include $(PROJECT)/tools/eco.mk
include $(PROJECT)/flow/eco.mk
