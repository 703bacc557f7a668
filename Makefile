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
-include $(PROJECT)/model/model.mk

.PHONY: all slice top images ci-flow chain-counts early-slice early-top test clean-flow FORCE
FORCE:

all: slice top images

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
CELL_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
acl_slice_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
acl_top_LEFS   := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/acl_slice/abstract/acl_slice.lef

# DFFHQx4 has no scan twin. The HB delay cells stay barred until the tree is
# built, as in the platform.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*
CLOCK_GATE := ICGx1_ASAP7_75t_R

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
                  SDC_FILE=$(abspath $(2)) \
                  DONT_USE_CELLS="$(DONT_USE)" \
                  NUM_CORES=$(THREADS) OR_SEED=$(SEED) \
                  SKIP_REPORT_METRICS=1 \
                  SLICE_ABSTRACT=$(BUILD)/acl_slice/abstract \
                  $$($(1)_CHAINS) \
                  $(ROUTER_FLOW_ARGS)
$(1)_SETTINGS  := $(PROJECT)/flow/$(1)/config.mk $(PROJECT)/flow/parasitics.tcl
endef

# Floorplan scripts run in OpenROAD's Python, which the router lacks.
# $(1) level, $(2) script, $(3) LEF files
floorplan_script = env DESIGN_NAME=$(1) FLOORPLAN_CONFIG=$($(1)_CONFIG) \
  FLOORPLAN_NETLIST=$($(1)_NETLIST) FLOORPLAN_LEFS="$(3)" FLOORPLAN_OUT=$($(1)_FLOORPLAN) \
  $(OPENROAD) -python -exit $(PROJECT)/flow/$(2)

# $(1) level, $(2) options
check_floorplan = $(OPENROAD) -python -exit $(PROJECT)/tests/flow/check_floorplan.py \
  --level $(1) --config $($(1)_CONFIG) --floorplan $($(1)_FLOORPLAN) \
  --def $(BUILD)/$(1)/checks/3_3_place_gp.def --floorplan-def $(BUILD)/$(1)/checks/2_floorplan.def \
  $(subst SCAN_CHAIN_COUNT=,--chain-count ,$(subst SCAN_CHAIN_FIRST=,--chain-first ,$($(1)_CHAINS))) \
  --lefs $($(1)_LEFS) $(2)

$(eval $(call level,acl_slice,$(SLICE_SDC)))
$(eval $(call level,acl_top,$(TOP_SDC)))

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
SLICE := $(BUILD)/acl_slice

SLICE_CORNERS := slow fast typical
slice: $(acl_slice_STAMPS)/timing $(addprefix $(acl_slice_STAMPS)/abstract_,$(SLICE_CORNERS))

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
	  $(acl_slice_FLOORPLAN)/pins.tcl flow/scan_stitch.tcl flow/hooks/post_global_place_skip_io.tcl \
	  -- $(acl_slice_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(acl_slice_STAMPS)/detail_place: $(acl_slice_STAMPS)/global_place FORCE
	@$(STAMP) $@ --log $(SLICE)/logs/detail_place.log \
	  --inputs $(acl_slice_RESULTS)/3_3_place_gp.odb $(acl_slice_SETTINGS) \
	  -- $(acl_slice_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(acl_slice_STAMPS)/timing: $(acl_slice_STAMPS)/detail_place FORCE
	@$(STAMP) $@ --log $(SLICE)/reports/3_place.log \
	  --inputs $(acl_slice_RESULTS)/3_place.odb $(SLICE_SDC) $(SLICE_FUNC_SDC) flow/report_timing.tcl \
	  flow/load_stage.tcl $(acl_slice_SETTINGS) \
	  -- $(call router_session,acl_slice,3_place,reports,$(PROJECT)/flow/report_timing.tcl,$(SLICE_FUNC_SDC))

# One session for each corner of the abstract
uppercase = $(shell echo $(1) | tr a-z A-Z)
SLICE_ABSTRACT := $(SLICE)/abstract
$(acl_slice_STAMPS)/abstract_%: $(acl_slice_STAMPS)/detail_place FORCE
	@$(STAMP) $@ --log $(SLICE_ABSTRACT)/$*.log \
	  --inputs $(acl_slice_RESULTS)/3_place.odb $(acl_slice_RESULTS)/3_place.sdc flow/write_abstract.tcl \
	  $(acl_slice_SETTINGS) \
	  -- $(call router_session,acl_slice,3_place,abstract,$(PROJECT)/flow/write_abstract.tcl,$(SLICE_SDC),\
	     ABSTRACT_CORNER=$* ABSTRACT_SDC=$(acl_slice_RESULTS)/3_place.sdc \
	     ABSTRACT_LIBS="$($(call uppercase,$*)_LIBS)")

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The top is synthesized with the slice as a black box and placed with the
# slice's abstract.
TOP := $(BUILD)/acl_top
SLICE_VIEWS := $(SLICE_ABSTRACT)/acl_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_ABSTRACT)/acl_slice_$(corner).lib)

top: $(acl_top_STAMPS)/timing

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
	  flow/scan_swap.tcl flow/tapcell.tcl flow/pdn_top.tcl flow/hooks/post_floorplan.tcl \
	  -- $(acl_top_FLOW) do-floorplan

$(acl_top_STAMPS)/global_place: $(acl_top_STAMPS)/floorplan FORCE
	@$(STAMP) $@ --log $(TOP)/logs/global_place.log \
	  --inputs $(acl_top_RESULTS)/2_floorplan.odb $(acl_top_SETTINGS) \
	  $(acl_top_FLOORPLAN)/pins.tcl flow/scan_stitch.tcl flow/hooks/post_global_place_skip_io.tcl \
	  -- $(acl_top_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(acl_top_STAMPS)/detail_place: $(acl_top_STAMPS)/global_place FORCE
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
# muxes pass clk while test_mode is low.
.PHONY: equivalence-top
equivalence-top: $(acl_top_STAMPS)/global_place
	$(call equivalence,acl_top,3_3_place_gp,$(TOP_RTL),--blackbox acl_slice \
	  --clocks clk tck scan_clk --constants scan_en=0 test_mode=0)

# Stage checks after global placement, and the floorplan check, which must
# also be seen to fail on a moved macro
define level_checks
.PHONY: check-$(1)
check-$(1): $$($(1)_STAMPS)/global_place
	mkdir -p $(BUILD)/$(1)/checks
	$$(call router_session,$(1),3_3_place_gp,checks,$(PROJECT)/flow/checks.tcl,$(2)) \
	  > $(BUILD)/$(1)/checks/3_3_place_gp.log 2>&1 || true
	$(PYTHON) flow/check_log.py $(BUILD)/$(1)/checks/3_3_place_gp.log
	$$(call router_session,$(1),2_floorplan,checks,$(PROJECT)/flow/write_def.tcl,$(2)) \
	  > $(BUILD)/$(1)/checks/2_floorplan.log 2>&1
	$$(call check_floorplan,$(1),)
	! $$(call check_floorplan,$(1),--move-macro 0 5.0) > $(BUILD)/$(1)/checks/moved_macro.log 2>&1
	grep -q "passed, [1-9][0-9]* failed" $(BUILD)/$(1)/checks/moved_macro.log
endef
$(eval $(call level_checks,acl_slice,$(SLICE_SDC)))
$(eval $(call level_checks,acl_top,$(TOP_SDC)))

# Chain counts of both levels against the 5% balance
chain-counts: $(acl_slice_STAMPS)/synth $(acl_top_STAMPS)/synth
	$(PYTHON) flow/chain_counts.py --slice $(acl_slice_NETLIST) --top $(acl_top_NETLIST) \
	  --slice-chains $(SLICE_CHAINS) --top-chains $(TOP_CHAINS) \
	  --slice-exclude $(foreach p,$(SLICE_SCAN_EXCLUDE),'$(p)') --top-exclude $(foreach p,$(TOP_SCAN_EXCLUDE),'$(p)')

# Early sign-off: the slice from its placed DEF, the top from its netlist
early-slice: $(acl_slice_STAMPS)/global_place
	mkdir -p $(SLICE)/early
	$(call router_session,acl_slice,3_3_place_gp,early,$(PROJECT)/flow/write_def.tcl,) \
	  > $(SLICE)/early/write_def.log 2>&1
	signoff run signoff/acl_slice.toml --early $(SLICE)/early/3_3_place_gp.def

early-top: $(acl_top_STAMPS)/synth $(addprefix $(acl_slice_STAMPS)/abstract_,$(SLICE_CORNERS))
	signoff run signoff/acl_top.toml --early $(acl_top_NETLIST)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The router draws no pictures, so OpenROAD renders the placed DEF.
images: $(BUILD)/acl_slice/images/acl_slice.png $(BUILD)/acl_top/images/acl_top.png

define picture
$(BUILD)/$(1)/images/$(1).png: $(BUILD)/$(1)/stamps/detail_place flow/save_image.tcl
	mkdir -p $$(@D)
	$$(call router_session,$(1),3_place,images,$(PROJECT)/flow/write_def.tcl,) > $$(@D)/write_def.log 2>&1
	env QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$$($(1)_LEFS)" IMAGE_DEF=$$(@D)/3_place.def \
	  IMAGE_WIDTH=480 IMAGE_FILE=$$@ $(OPENROAD) -exit $(PROJECT)/flow/save_image.tcl > $$(@D)/image.log 2>&1
endef
$(foreach level,acl_slice acl_top,$(eval $(call picture,$(level))))

clean-flow:
	rm -rf $(acl_slice_DIR) $(acl_top_DIR)
