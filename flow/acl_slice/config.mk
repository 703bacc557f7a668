# ============================================================================
# config.mk
# Physical flow settings of the slice
# ============================================================================

export PLATFORM                      =  asap7
export DESIGN_NAME                   =  acl_slice
export DESIGN_NICKNAME               =  acl_slice

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT                  =  LVT RVT SLVT
export CORNER                        =  WC
export CORNERS                       =  slow fast
export SRAM_LEFS                     =  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIBS                     =  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS               += $(SRAM_LEFS)
export ADDITIONAL_LIBS               += $(SRAM_LIBS)
export SLOW_LIB_FILES                =  $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES                =  $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export LAYER_PARASITICS_FILE         =  $(PROJECT)/flow/parasitics.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Starting utilization counts cells after scan insertion, taps and SRAMs.
export SLICE_UTILIZATION             =  0.56
# Release 1.1's outline is held, whose memory clock gates alone took the
# derived height one row pair higher. The plan's outline of two table rows
# and a band along the east edge, 232.092 x 171.72 um, overflowed global
# routing, since every wire between the pin channels and the band must
# cross the SRAM rows on M6 alone (run R24). The specification's die area
# is a goal of sign-off, and the floorplan script fails on an outline over
# it.
export SLICE_DIE_HEIGHT_UM           =  208.44
export SLICE_MAX_DIE_AREA_UM2        =  39868
# Port window on the east edge at the band's end, counted from the south
# edge, which faces the channel between the slices of a column at the top
export SLICE_PORT_WINDOW_UM          =  2.0 37.0
export SRAM_CHANNEL                  =  18.0
export SRAM_HALO                     =  1.0
export SRAM_HOLD_STRIP               =  3.0
export SRAM_ROW_GAP                  =  1.08
export LOGIC_BAND_MIN                =  20.0
export CORE_MARGIN_UM                =  1.08
export MIN_ROUTING_LAYER             =  M2
export MAX_ROUTING_LAYER             =  M6
export MACRO_ROWS_HALO_X             =  1.0
export MACRO_ROWS_HALO_Y             =  1.0
export TAPCELL_TCL                   =  $(PROJECT)/flow/tapcell.tcl
export PDN_TCL                       =  $(PROJECT)/flow/pdn_slice.tcl
export MACRO_PLACEMENT_TCL           =  $(FLOORPLAN_DIR)/macros.tcl
export POST_FLOORPLAN_TCL            =  $(PROJECT)/flow/hooks/post_floorplan.tcl
-include $(FLOORPLAN_DIR)/floorplan.mk

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The chain count comes from the package through the Makefile.
# Synchronizers keep plain flops, and no chain may end on the first stage
# of one.
export SCAN_EXCLUDE                  =  *sync*
export SCAN_NO_CHAIN_END             =  *sync*
# The chains start and end at the east edge, which holds the ports.
export SCAN_PORT_EDGE                =  right

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                 =  0.62
export IO_PLACER_H                   =  M4
export IO_PLACER_V                   =  M3 M5
export PLACE_PINS_ARGS               =  -min_distance 1 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL          =  $(FLOORPLAN_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL =  $(PROJECT)/flow/hooks/post_global_place_skip_io.tcl

# Spare groups at most 50 um apart, clear of the macros' halos
export SPARE_PITCH                   =  50
export SPARE_HALO                    =  2.0
export TNS_END_PERCENT               =  100

# Slews read about 5% worse in sign-off's extraction than in the router's
# estimates, so repair keeps 10% of each limit in hand.
export SLEW_MARGIN                   =  10
export CAP_MARGIN                    =  10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Timing is repaired in the post-tree hook, after the constraints are read
# again against the built tree. The table SRAMs are clocked SRAM_CLOCK_LEAD
# ps ahead of their channel registers, which saves most of the hold buffers
# on their 50 ps pins. The tree builder balances each macro pin through
# the SRAM's own clock gate, so the lead is asked at the macro pin. It
# builds the lead as skew, so its skew limit is the lead plus the 25 ps
# that registers may differ. Under 25 ps alone it could never meet its
# limit and sized the clock gates up instead (run R20).
export CTS_MAX_SKEW                  =  65
# Leaves aim at 45 ps at the registers, the slew of release 1.0's tree and
# well inside sign-off's 60 ps, so that no leaf's aim is eased where its
# rows lack room.
export CTS_LEAF_SLEW                 =  45
export CTS_ARGS                      =  -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
                                        -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
                                        $(ROUTER_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING        =  1
export PRE_CTS_TCL                   =  $(PROJECT)/flow/hooks/pre_cts.tcl
export POST_CTS_TCL                  =  $(PROJECT)/flow/hooks/post_cts.tcl
export SRAM_CLOCK_LEAD               =  40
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
