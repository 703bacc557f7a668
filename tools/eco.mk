# ============================================================================
# eco.mk
# Router and equivalence commands of the ECO stage
# ============================================================================

# ----------------------------------------------------------------------------
# Router sessions
# ----------------------------------------------------------------------------
# $(1) script, $(2) results folder, $(3) output folder, $(4) constraints,
# $(5) timing libraries, $(6) further settings
eco_session = env PROJECT=$(PROJECT) DESIGN=$(ECO_LEVEL) RESULTS=$(2) STAGE=6_final OUT=$(3) \
  STAGE_SDC=$(abspath $(4)) TIMING_LIBS="$(5)" PLATFORM_DIR=$(PLATFORM_DIR) $(6) \
  $(ROUTER_EXE) -exit -no_init -threads $(THREADS) $(1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The ECO's routed netlist against a reference synthesized from the patched
# RTL, with the project's equivalence script.
# $(1) working folder, $(2) results folder, $(3) stage database
eco_equivalence = $(PYTHON) $(PROJECT)/tools/equivalence.py --level $(ECO_LEVEL) --stage $(3) \
  --root $(1) --results $(2) --hints $(ECO_OUT)/synth/hints --wall $(EQUIVALENCE_WALL_S) \
  --threads $(EQUIVALENCE_THREADS) --include $(ECO_SRC)/rtl/common --libs $(ECO_SLOW_LIBS) \
  --sources $(ECO_RTL) $(ECO_EQUIVALENCE_OPTIONS)
