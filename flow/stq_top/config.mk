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
# South arm 680.4 um high, east arm 680.64 um wide, inner corner at (4443.84, 680.4). The
# corner region of 1314.32 x 680.4 um holds the top's cells, 0.447 mm2 after scan and
# placement repair, at about 50% density.
export DIE_AREA = 0 0 5124.48 0 5124.48 4494.42 4443.84 4494.42 4443.84 680.4 0 680.4
export CORE_AREA = $(DIE_AREA)
export MAKE_TRACKS = $(DESIGN_DIR)/tracks.tcl
export FASTROUTE_TCL = $(DESIGN_DIR)/layers.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/place_banks.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/post_pdn.tcl

# SCAN
# Flip-flops are swapped after the floorplan, before the grid, and stitched after global placement.
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../stq_bank/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl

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
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/bank_antennas.tcl
# Setup and hold are repaired once more on the routed, extracted design (r10).
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../../tools/top_route_repair.tcl

# FILL
# Decap cells break the Metal1 spacing rule beside some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
