# ============================================================================
# flow.mk
# Synthesis, router and equivalence commands of the flow
# ============================================================================

SYNTHESIS_EXE   := gatesyn
ROUTER_EXE      := /usr/local/bin/laypnr
EQUIVALENCE_EXE := eqcheck
SYNTH_SCRIPT    := $(PROJECT)/tools/synth.tcl
EQUIVALENCE_WALL_S := 900

# The checker's search divides its work by thread, and what it finds
# depends on that count. Since the top's RTL holds the memory clock gates,
# 8 threads find no relation between its registers in the whole budget,
# while 6 find it in under two minutes and the certificate is checked as
# always, so the count is pinned.
EQUIVALENCE_THREADS := 6

# The stock flow runs every stage on the router. Its synthesis stage only
# copies the netlist in. The router's tree builder bounds skew itself
# (-max_skew), and builds the negative latency that the pre-tree hook sets
# on the SRAM clock pins as skew on purpose (-latency_as_skew), which gives
# the SRAMs their lead. CTS_LEAF_SLEW, where a level sets it, is the slew
# that the leaves aim at (-max_slew).
# $(1) level's config.mk
YOSYS_PATH := $(shell command -v yosys)
router_flow_args = OPENROAD_EXE=$(ROUTER_EXE) YOSYS_EXE=$(YOSYS_PATH) \
  ROUTER_CTS_ARGS="-max_skew $(call setting,$(1),CTS_MAX_SKEW) -latency_as_skew \
  $(if $(call setting,$(1),CTS_LEAF_SLEW),-max_slew $(call setting,$(1),CTS_LEAF_SLEW))"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(1) level, $(2) sources, $(3) constraints, $(4) black boxes
synthesize = env SYNTH_TOP=$(1) SYNTH_FILES="$(abspath $(2))" SYNTH_INCLUDE="$(PROJECT)/rtl/common" \
  SYNTH_SDC=$(abspath $(3)) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
  SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_BLACKBOX="$(4)" SYNTH_THREADS=$(THREADS) \
  SYNTH_OUT=$(BUILD)/$(1)/synth \
  $(SYNTHESIS_EXE) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Router sessions
# ----------------------------------------------------------------------------
# $(1) level, $(2) stage database, $(3) output folder, $(4) script,
# $(5) constraints, $(6) further settings
router_session = env PROJECT=$(PROJECT) DESIGN=$(1) RESULTS=$($(1)_RESULTS) STAGE=$(2) \
  OUT=$(BUILD)/$(1)/$(3) STAGE_SDC=$(abspath $(5)) TIMING_LIBS="$($(1)_SLOW_LIBS)" \
  PLATFORM_DIR=$(PLATFORM_DIR) $(6) \
  $(ROUTER_EXE) -exit -no_init -threads $(THREADS) $(4)

# A router script with no stage loaded
# $(1) settings, $(2) script
router_script = env PROJECT=$(PROJECT) PLATFORM_DIR=$(PLATFORM_DIR) $(1) \
  $(ROUTER_EXE) -exit -no_init -threads $(THREADS) $(2)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level down. Scan is
# held off, and the scan outputs, which the RTL ties low, leave both sides.
# $(1) level, $(2) stage database, $(3) sources, $(4) further options
equivalence_root = $(realpath $(BUILD))/$(1)/equivalence
equivalence = $(PYTHON) $(PROJECT)/tools/equivalence.py --level $(1) --stage $(2) \
  --root $(call equivalence_root,$(1)) --results $($(1)_RESULTS) \
  --hints $(BUILD)/$(1)/synth/hints --wall $(EQUIVALENCE_WALL_S) --threads $(EQUIVALENCE_THREADS) \
  --include $(PROJECT)/rtl/common --libs $($(1)_SLOW_LIBS) --sources $(abspath $(3)) $(4)
