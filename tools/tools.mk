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

# FINAL GDS
# The flow merges the GDS again at every call, and the merged file carries its date, so a layout that was judged
# would leave the hand-off with a GDS that no sign-off run read. The merge runs only when the final DEF or a
# macro's GDS has changed in content. Arguments: flow command, results folder, macro GDS files.
define final_gds
	@sum=$$(cat $(2)/6_final.def $(3) | sha256sum | cut -d' ' -f1); \
	if [ -f $(2)/6_final.gds ] && [ "$$(cat $(2)/6_final.gds.inputs 2>/dev/null)" = "$$sum" ]; then \
	  echo "final GDS: DEF and macro GDS unchanged, merge skipped"; \
	else \
	  rm -f $(2)/6_final.gds $(2)/6_1_merged.gds $(2)/6_final.gds.inputs; \
	  $(1) $(2)/6_final.gds || exit 1; \
	  echo $$sum > $(2)/6_final.gds.inputs; \
	fi
endef
