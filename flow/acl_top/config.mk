# ============================================================================
# config.mk
# Physical flow settings of the top
# ============================================================================

export PLATFORM                      =  asap7
export DESIGN_NAME                   =  acl_top
export DESIGN_NICKNAME               =  acl_top

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# The slices enter as the abstract of the placed slice, one view a corner.
export ASAP7_USE_VT                  =  LVT RVT SLVT
export CORNER                        =  WC
export CORNERS                       =  slow fast
export SRAM_LEFS                     =  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export SRAM_LIBS                     =  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_LEFS               += $(SRAM_LEFS) $(SLICE_ABSTRACT)/acl_slice.lef
export ADDITIONAL_LIBS               += $(SRAM_LIBS) $(SLICE_ABSTRACT)/acl_slice_slow.lib
export SLOW_LIB_FILES                =  $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_ABSTRACT)/acl_slice_slow.lib
export FAST_LIB_FILES                =  $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_ABSTRACT)/acl_slice_fast.lib
export LAYER_PARASITICS_FILE         =  $(PROJECT)/flow/parasitics.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The slices stand in two columns either side of a vertical spine, and in
# two rows either side of a channel that carries the key and result wires
# from the west and east pins. The die's area is the specification's goal,
# and the floorplan script fails on an outline over it.
export SLICE_CHANNEL                 =  8.1
export SPINE_WIDTH                   =  52.02
export MAX_DIE_AREA_UM2              =  189000
export PORT_REGION_DEPTH             =  20.0
# The ingress's edge registers and the output register are held at the
# channel's west and east ends, and the rule manager below the descriptor
# store, over the lengths that the section report asks for.
export INGRESS_REGION_LENGTH         =  40.0
export OUTPUT_REGION_LENGTH          =  70.0
export RULE_MANAGER_DEPTH            =  36.0
export SRAM_HALO                     =  1.0
export CORE_MARGIN_UM                =  2.16
export MAX_ASPECT                    =  1.5
export MIN_ROUTING_LAYER             =  M2
export MAX_ROUTING_LAYER             =  M7
export MACRO_ROWS_HALO_X             =  1.0
export MACRO_ROWS_HALO_Y             =  1.0
export TAPCELL_TCL                   =  $(PROJECT)/flow/tapcell.tcl
export PDN_TCL                       =  $(PROJECT)/flow/pdn_top.tcl
export MACRO_PLACEMENT_TCL           =  $(FLOORPLAN_DIR)/macros.tcl
export PRE_FLOORPLAN_TCL             =  $(PROJECT)/flow/hooks/pre_floorplan.tcl
export POST_FLOORPLAN_TCL            =  $(PROJECT)/flow/hooks/post_floorplan.tcl
-include $(FLOORPLAN_DIR)/floorplan.mk

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The top's own chains use the scan ports after those of the slices. The
# chain count and the first port come from the package through the Makefile.
# The shift clock divider, the TAP and the synchronizers stay off the chains.
export SCAN_EXCLUDE                  =  *divider* *u_tap* *sync*
export SCAN_NO_CHAIN_END             =  *sync*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                 =  0.55
export IO_PLACER_H                   =  M4 M6
export IO_PLACER_V                   =  M5 M7
export PLACE_PINS_ARGS               =  -min_distance 1 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL          =  $(FLOORPLAN_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL =  $(PROJECT)/flow/hooks/post_global_place_skip_io.tcl

# Spare groups on a grid over the spine, clear of the macros' halos. At a
# 50 um pitch the 52 um spine would get one column of groups, about 0.5% of
# the top's cells. At 48 um it gets two columns of tiles 26 um wide and
# nine rows, 18 groups, about 1% of the routed top's cells.
export SPARE_PITCH                   =  48
export SPARE_HALO                    =  2.0
export TNS_END_PERCENT               =  100

# Slews read about 5% worse in sign-off's extraction than in the router's
# estimates, so repair keeps 10% of each limit in hand.
export SLEW_MARGIN                   =  10
export CAP_MARGIN                    =  10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The slices enter the tree with the latency of their own trees, which
# their timing views give. The spine SRAMs get no lead, because the action
# table's address comes from the merge with little setup to spare.
export CTS_MAX_SKEW                  =  25
export CTS_ARGS                      =  -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
                                        -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
                                        $(ROUTER_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING        =  1
export PRE_CTS_TCL                   =  $(PROJECT)/flow/acl_top/pre_cts.tcl
export POST_CTS_TCL                  =  $(PROJECT)/flow/acl_top/post_cts.tcl
export SRAM_CLOCK_LEAD               =  0
export HOLD_SLACK_MARGIN             =  10
# Sign-off's setup goal is 30 ps; the flow's extraction read the levels'
# worst setup within 5 ps of sign-off's (run R27)
export SETUP_SLACK_MARGIN            =  35

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_CLK_ROUTING_LAYER         =  M4
export SKIP_INCREMENTAL_REPAIR       =  0
export MAX_REPAIR_ANTENNAS_ITER_DRT  =  0
export PRE_GLOBAL_ROUTE_TCL          =  $(PROJECT)/flow/hooks/pre_global_route.tcl
export LONG_NET_UM                   =  150

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# The slices' layout is merged into the top's GDS.
export ADDITIONAL_GDS                =  $(SLICE_GDS)
