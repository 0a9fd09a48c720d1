export DESIGN_NAME = stq_top
export DESIGN_NICKNAME = stq_top
export PLATFORM = ihp-sg13g2

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_GDS = $(BANK_GDS)
export ADDITIONAL_SLOW_LIBS = $(BANK_LIB_SLOW)
export ADDITIONAL_FAST_LIBS = $(BANK_LIB_FAST)
export ADDITIONAL_TYP_LIBS = $(BANK_LIB_TYP)
export CORNERS = slow fast

# FLOORPLAN
# The L follows the bank's abstract and the placed top (make top-outline, flow/stq_top/derive_outline.tcl). Each
# arm holds two banks 25 supply pitches (1890 um) apart between 20.16 um margins. The bank of release 1.3 is
# 703.92 um deep, so the south arm is 744.66 um high (rounded up to the row grid) and the east arm 744.48 um wide
# (rounded up to the site grid). The corner region lies east of the south arm's near bank and its 30 um channel.
# Release 1.1 sized it at 52% to 1507.76 um, which widened the notch of release 1.0 (4443.84 x 3814.02 um) by
# 137.28 um to 4581.12 um. The 1.3 top with its spares placed 557,845 um2 there, which asks for 1518.42 um, within
# the 1% of the region's width that the notch may stand off, so the notch stays at 4581.12 um. The inner corner
# is at (4581.12, 744.66) and the bounding box is 5325.60 x 4558.68 um (24.28 mm2, cap 24.30 mm2).
export DIE_AREA = 0 0 5325.60 0 5325.60 4558.68 4581.12 4558.68 4581.12 744.66 0 744.66
export CORE_AREA = $(DIE_AREA)
export MAKE_TRACKS = $(DESIGN_DIR)/tracks.tcl
export FASTROUTE_TCL = $(DESIGN_DIR)/layers.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/place_banks.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/post_pdn.tcl

# SCAN
# Flip-flops are swapped after the floorplan, before the grid, and stitched after global placement, once
# the reset stages have moved to their sinks.
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../stq_bank/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/post_global_place.tcl

# PLACEMENT
# The corner region is filled to about half, so the target density stays above that, or the
# placer spreads the bypass into the arms' margins.
export PLACE_DENSITY = 0.60
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(DESIGN_DIR)/rows.tcl
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Leaves drive at most eight sinks, the kit's fanout limit. The hold margin covers the 0.13 ns
# by which the global route's estimate of the fast corner missed the extracted hold slack
# from scan_in into the first bank of each chain.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DESIGN_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15
# Setup keeps 0.3 ns in hand from the tree on, because the repairs after it start from what this one leaves:
# with none the top left the tree at +0.15 ns, the bypass's load merge and the write master's AWREADY paths
# lost the rest to the wires, and sign-off read +0.065 ns (r26).
export SETUP_SLACK_MARGIN = 0.3

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/bank_antennas.tcl
# Setup and hold are repaired once more on the routed, extracted design (r10).
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../../tools/top_route_repair.tcl

# FILL
# Decap cells break the Metal1 spacing rule beside some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
