# TOOLS
SYNTH_EXE    ?= gatesyn
PNR_EXE      ?= /usr/local/bin/laypnr
VIEW_EXE     ?= openroad
EQUIV_EXE    ?= eqcheck
SIM_EXE      ?= poppy
SIGNOFF_EXE  ?= signoff
PYTHON_EXE   ?= python3

# THREADS
NUM_CORES    ?= 8
export NUM_CORES

# KIT
# The flow's copy of the kit views is the one that sign-off reads.
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
KIT_DIR      := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF     := $(KIT_DIR)/lef/sg13g2_tech.lef
CELL_LEF     := $(KIT_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP  := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
sram_lef      = $(KIT_DIR)/lef/$(1).lef
sram_lib      = $(KIT_DIR)/lib/$(1)_$(2).lib
SRAM_SLOW    := slow_1p08V_125C
SRAM_TYP     := typ_1p20V_25C
SRAM_FAST    := fast_1p32V_m55C

# FLOW
FLOW_MAKE     = $(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES)
