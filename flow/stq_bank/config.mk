BANK_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR      := $(abspath $(BANK_FLOW_DIR)/../..)

# DESIGN
export DESIGN_NAME     = stq_bank
export DESIGN_NICKNAME = stq_bank
export PLATFORM        = ihp-sg13g2
export SDC_FILE        = $(REPO_DIR)/constraints/stq_bank.sdc
export SKIP_REPORT_METRICS = 1

# VIEWS
# SRAM_VIEWS may name a folder of corrected SRAM Liberty files; the platform's are the default.
SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_VIEWS ?= $(PLATFORM_DIR)/lib
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/$(sram)_typ_1p20V_25C.lib)
export LIB_FILES       = $(SLOW_LIB_FILES)
export CORNERS         = slow fast
export LOAD_ADDITIONAL_FILES = 0
# Every stage estimates wires with the platform's layer values and this bank's own Metal5 value.
export LAYER_PARASITICS_FILE = $(BANK_FLOW_DIR)/wire_rc.tcl

# FLOORPLAN
# Three 256x48 macros and four 20 um gaps give the length, 3 x 596.48 + 4 x 20 = 1869.44 um.
# The depth comes from the placed bank (make bank-outline, flow/stq_bank/outline.tcl). Release 1.0's cells grew
# by 1.0647 from placement to the final layout (303,952 to 323,616 um2, or 52.01% to 53.66% of its core with the
# SRAMs). With that growth the placed cells and the 313,528 um2 of SRAMs must fill 52% of the 1869.60 um core.
# In a trial in a 703.92 um outline the bank placed 335,758 um2 of cells, which gives 357,480 um2 at the end
# and a core of 1,290,400 um2, or 690.20 um, so 183 rows of 3.78 um (51.9% at the end, est.). In these 183 rows
# it places 342,292 um2, which asks for 185 rows, within the two rows that the settings may stand off, and the
# final layout fills 52.8% of the core (r22). Release 1.3's spares and their share of repair took the final
# layout in 183 rows to 54.0%, and its placement asks for 186 rows. Three more rows would put the top's bounding
# box over its cap, so the bank takes two, 185 rows. The rows start at y = 3.78 um, the first point of the row
# grid inside the core. The vias from the last rail up to the TopMetal1 supply pins reach 0.63 um above
# it, so the die ends two tracks above the last row, 3.78 + 185 x 3.78 + 0.84 = 703.92 um, and the core one
# track below that, so that the edge rails and the supply pins over them stay inside the die.
export DIE_AREA        = 0 0 1870 703.92
export CORE_AREA       = 0 0.42 1870 703.50
export MAKE_TRACKS     = $(BANK_FLOW_DIR)/tracks.tcl
export PRE_FLOORPLAN_TCL  = $(BANK_FLOW_DIR)/keep_repeaters.tcl
export POST_FLOORPLAN_TCL = $(BANK_FLOW_DIR)/scan_swap.tcl

# PINS
# The pin script runs in the floorplan step as its footprint, so the flow's own pin placer stays out.
export FOOTPRINT_TCL   = $(BANK_FLOW_DIR)/pins.tcl

# MACROS AND ROWS
export MACRO_PLACEMENT_TCL  = $(BANK_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(BANK_FLOW_DIR)/regions.tcl
export MACRO_PLACE_HALO     = 4 4
export TAPCELL_TCL          = $(BANK_FLOW_DIR)/rows.tcl

# POWER GRID
export PDN_TCL         = $(BANK_FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(BANK_FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL        = $(BANK_FLOW_DIR)/place_repair.tcl

# CLOCK TREE AND REPAIR
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export PRE_CTS_TCL            = $(BANK_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BANK_FLOW_DIR)/post_cts.tcl
export BANK_SDC_FILE          = $(SDC_FILE)
# Hold into the SRAM inputs needs a margin, and 0.1 ns left 0.029 ns at the fast corner, both alone and in
# flat timing (r09). Release 1.3 must keep 1.2's hold less 50 ps (+0.084 ns), and with spares sign-off read
# 0.008 ns under the flow's margin of 0.13 ns, so 0.11 ns leaves about +0.10 ns.
export HOLD_SLACK_MARGIN      = 0.11
# The line SRAMs' read path into the drain's output register passes a two-way select, and with 0.05 ns in hand
# it ended at +0.50 ns at sign-off, short of the +0.68 ns that release 1.0 keeps. Sign-off reads about 0.15 ns
# better than the flow's estimate there, so setup repair kept 0.55 ns in hand. In the 1.3 bank with its spares
# the drain's walk from u_in.drain_read_pointer, some 40 gates across 500 um of the band, ended at +0.63 ns at
# sign-off after the routed repair had no more to give, so the repair before routing keeps 0.75 ns.
export SETUP_SLACK_MARGIN     = 0.75
export TNS_END_PERCENT        = 100

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(BANK_FLOW_DIR)/route_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(BANK_FLOW_DIR)/antenna_guard.tcl
# Timing is repaired once more on the extracted, routed bank. With 0.85 ns in hand there, sign-off read +0.674 ns,
# with 1.0 ns +0.734 ns, and with 1.2 ns and area spent more freely +0.742 ns. Release 1.3 must keep 1.2's setup
# less 50 ps (+0.692 ns). With its spares and 1.0 ns sign-off read +0.622 ns on the line SRAM's read into the
# drain's output register, so the bank keeps 1.2 ns, which its two added rows make room for. The pin vias are
# laid around it.
export ROUTED_SETUP_MARGIN   = 1.2
export BANK_PIN_VIAS         = $(BANK_FLOW_DIR)/pin_vias.tcl
export POST_DETAIL_ROUTE_TCL = $(REPO_DIR)/tools/bank_route_repair.tcl

# FILL
# Decap cells break the kit's Metal1 spacing, so the rows take plain fill cells only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
