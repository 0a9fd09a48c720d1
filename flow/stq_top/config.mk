export DESIGN_NAME = stq_top
export DESIGN_NICKNAME = stq_top
export PLATFORM = ihp-sg13g2

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC)
export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_SLOW_LIBS = $(BANK_LIB_SLOW)
export ADDITIONAL_FAST_LIBS = $(BANK_LIB_FAST)
export ADDITIONAL_TYP_LIBS = $(BANK_LIB_TYP)
export CORNERS = slow fast

# FLOORPLAN
# South arm 680.4 um high, east arm 680.64 um wide, inner corner at (4680.48, 680.4). The
# corner region of 1550.88 x 680.4 um holds the top's cells, about 0.5 mm2 after scan and
# repair, at about 50% density.
export DIE_AREA = 0 0 5361.12 0 5361.12 4494.42 4680.48 4494.42 4680.48 680.4 0 680.4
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
export PLACE_DENSITY = 0.50
export MACRO_PLACE_HALO = 0 0
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
