# ============================================================================
# handoff.mk
# Router sessions and accepted messages of the hand-off views
# ============================================================================

HANDOFF_THREADS := 4

# One session on a level's routed database
# $(1) level, $(2) script, $(3) settings
handoff_session = env PROJECT=$(PROJECT) DESIGN=$(1) RESULTS=$($(1)_RESULTS) STAGE=6_final \
  PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
  $(ROUTER_EXE) -exit -no_init -threads $(HANDOFF_THREADS) $(2)

# A hand-off SDC fails on any error or warning but these. STA-3793 says
# that case analysis on the slices' scan_en pins is not seen inside their
# timing views. The project's own constraints give it too, and the slice
# views hold both the shift and the functional arcs.
HANDOFF_SDC_ALLOW := STA-3793
