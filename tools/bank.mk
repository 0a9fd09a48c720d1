# BANK PARTITION (stq_bank)
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

space        := $(subst ,, )
comma        := ,
BANK_BUILD   := build/bank
BANK_CPUS    ?= 0-7
BANK_RUN      = taskset -c $(BANK_CPUS)
BANK_CONFIG  := $(abspath flow/stq_bank/config.mk)
BANK_SDC     := constraints/stq_bank.sdc
BANK_RTL     ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/stq_bank.json"))["files"]))')
BANK_SRAMS   := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
BANK_WORK    := $(abspath $(BANK_BUILD)/flow)
BANK_RESULTS := $(BANK_WORK)/results/ihp-sg13g2/stq_bank/base
BANK_LOGS    := $(BANK_WORK)/logs/ihp-sg13g2/stq_bank/base
BANK_FLOW     = $(FLOW_MAKE) DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK) SRAM_VIEWS=$(SRAM_VIEWS) \
                -o $(BANK_RESULTS)/1_2_yosys.v -o $(BANK_RESULTS)/1_2_yosys.sdc

# SRAM VIEWS
# The SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the picofarad, while its
# delay tables end at 0.064 pF, so the value was written in farads. Repair would put a buffer on every SRAM
# output to meet it. The flow and synthesis read a run-time copy with the limit at 0.064 pF.
SRAM_VIEWS := $(abspath $(BANK_BUILD)/sram_views)
BANK_SRAM_LIBS := $(foreach sram,$(BANK_SRAMS),$(foreach corner,$(SRAM_SLOW) $(SRAM_FAST) $(SRAM_TYP),$(SRAM_VIEWS)/$(sram)_$(corner).lib))

$(SRAM_VIEWS)/%.lib: $(KIT_DIR)/lib/%.lib
	mkdir -p $(SRAM_VIEWS)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

export CELL_LIB_SLOW
export MACRO_LIBS_SLOW := $(foreach sram,$(BANK_SRAMS),$(SRAM_VIEWS)/$(sram)_$(SRAM_SLOW).lib)
export MACRO_LEFS      := $(foreach sram,$(BANK_SRAMS),$(call sram_lef,$(sram)))
export TECH_LEF CELL_LEF

.PHONY: bank-synth bank-floorplan bank-gpl bank-place bank-views bank-ci bank-check bank-early bank-design \
        bank-equiv bank-image bank-clean

# SYNTHESIS
$(BANK_BUILD)/synth/synth.v: $(BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/tools.mk $(BANK_SRAM_LIBS)
	mkdir -p $(BANK_BUILD)/synth
	$(BANK_RUN) $(SYNTH_EXE) tools/synth.tcl stq_bank $(BANK_BUILD)/synth $(BANK_SDC) $(BANK_RTL) \
	  > $(BANK_BUILD)/synth/synth.log 2>&1 || (tail -20 $(BANK_BUILD)/synth/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(BANK_BUILD)/synth/synth.log

bank-synth: $(BANK_BUILD)/synth/synth.v

# The flow takes the netlist and constraints as its synthesis results. A stage is redone when the content of
# its inputs changed: a new netlist or constraint file, or a newer hook than the stage's database.
define bank_stage_inputs
	mkdir -p $(BANK_RESULTS)
	for file in 1_2_yosys.v:$(BANK_BUILD)/synth/synth.v 1_2_yosys.sdc:$(BANK_SDC); do \
	  target=$(BANK_RESULTS)/$${file%%:*}; source=$${file#*:}; \
	  if ! cmp -s $$source $$target; then cp $$source $$target; rm -f $(BANK_RESULTS)/1_synth.*; fi; \
	done
	for pair in 2_1_floorplan:flow/stq_bank/scan_swap.tcl 2_2_floorplan_macro:flow/stq_bank/regions.tcl \
	            2_1_floorplan:flow/stq_bank/tracks.tcl 2_1_floorplan:flow/stq_bank/keep_repeaters.tcl \
	            2_1_floorplan:flow/stq_bank/route_layers.tcl 2_1_floorplan:flow/stq_bank/config.mk \
	            3_3_place_gp:flow/stq_bank/scan_stitch.tcl 3_4_place_resized:flow/stq_bank/place_repair.tcl; do \
	  stage=$(BANK_RESULTS)/$${pair%%:*}.odb; hook=$${pair#*:}; \
	  if [ -f $$stage ] && [ $$hook -nt $$stage ]; then rm -f $$stage; fi; \
	done
endef

define bank_def
	STAGE_ODB=$(BANK_RESULTS)/$(1).odb STAGE_DEF=$(BANK_RESULTS)/$(1).def \
	  $(BANK_RUN) $(PNR_EXE) -exit -no_splash flow/stq_bank/write_def.tcl > $(BANK_LOGS)/$(1)_def.log 2>&1
endef

# FLOORPLAN, GRID, SCAN SWAP
bank-floorplan: $(BANK_BUILD)/synth/synth.v
	$(bank_stage_inputs)
	$(BANK_RUN) $(BANK_FLOW) $(BANK_RESULTS)/2_floorplan.odb
	$(foreach stage,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn,$(call bank_def,$(stage));)

# GLOBAL PLACEMENT AND SCAN STITCH
bank-gpl: bank-floorplan
	$(bank_stage_inputs)
	$(BANK_RUN) $(BANK_FLOW) $(BANK_RESULTS)/3_3_place_gp.odb
	$(call bank_def,3_3_place_gp)

# DETAILED PLACEMENT AND PLACED TIMING
bank-place: bank-gpl
	$(BANK_RUN) $(BANK_FLOW) $(BANK_RESULTS)/3_5_place_dp.odb
	$(call bank_def,3_4_place_resized)
	$(call bank_def,3_5_place_dp)
	cp $(BANK_RESULTS)/3_5_place_dp.def $(BANK_BUILD)/stq_bank_placed.def
	SLOW_LIBS="$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)" PLACED_ODB=$(BANK_RESULTS)/3_5_place_dp.odb \
	  BANK_SDC=$(BANK_SDC) RC_SCRIPT=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  $(BANK_RUN) $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/stq_bank/report_placed.tcl \
	  > $(BANK_BUILD)/placed_timing.rpt 2>&1
	grep -E "^(wns|tns|worst)" $(BANK_BUILD)/placed_timing.rpt

# VIEWS FOR THE TOP
# A timing view for each corner and the abstract, from the placed bank with ideal clocks. They stand in for the
# routed bank's views until it exists.
BANK_VIEW_DIR := $(abspath $(BANK_BUILD)/views)
bank-views: bank-place
	mkdir -p $(BANK_VIEW_DIR)
	for corner in slow:$(SRAM_SLOW):$(CELL_LIB_SLOW) fast:$(SRAM_FAST):$(CELL_LIB_FAST) typ:$(SRAM_TYP):$(CELL_LIB_TYP); do \
	  set -- $$(echo $$corner | tr : ' '); name=$$1; sram=$$2; cells=$$3; \
	  VIEW_CORNER=$$name VIEW_LIBS="$$cells $(foreach sram,$(BANK_SRAMS),$(SRAM_VIEWS)/$(sram)_$$sram.lib)" \
	    STAGE_ODB=$(BANK_RESULTS)/3_5_place_dp.odb BANK_SDC=$(BANK_SDC) TIMING_VIEWS=1 VIEWS_DIR=$(BANK_VIEW_DIR) \
	    RC_SCRIPT=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	    $(BANK_RUN) $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/stq_bank/write_views.tcl \
	    > $(BANK_VIEW_DIR)/$$name.log 2>&1 || exit 1; \
	done
	ls $(BANK_VIEW_DIR)/stq_bank.lef $(BANK_VIEW_DIR)/stq_bank_slow.lib $(BANK_VIEW_DIR)/stq_bank_fast.lib $(BANK_VIEW_DIR)/stq_bank_typ.lib

# The CI target: the flow through global placement and the detailed placement that makes it legal, then the
# floorplan and constraint checks on it.
bank-ci: bank-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) bank-check

BANK_CHECK_DEF ?= $(BANK_BUILD)/stq_bank_placed.def
bank-check:
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	  SLOW_LIBS="$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)" BANK_SDC=$(BANK_SDC) BANK_DEF=$(BANK_CHECK_DEF) \
	  FLOW_CONFIG=flow/stq_bank/config.mk ROUTE_SCRIPT=flow/stq_bank/route_layers.tcl BANK_EDIT=$(BANK_EDIT) \
	  $(BANK_RUN) $(VIEW_EXE) -exit -no_splash scripts/check_floorplan.tcl

# EQUIVALENCE
# The placed netlist, with its scan chains stitched, against the RTL in functional mode (scan_en and test_mode
# held at 0). The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with the inputs one below.
BANK_EQUIV := $(BANK_BUILD)/eqcheck
bank-equiv: bank-place
	rm -rf $(BANK_EQUIV)
	mkdir -p $(BANK_EQUIV)/in
	STAGE_ODB=$(BANK_RESULTS)/3_5_place_dp.odb STAGE_NETLIST=$(BANK_EQUIV)/in/net.v \
	  $(BANK_RUN) $(PNR_EXE) -exit -no_splash flow/stq_bank/write_netlist.tcl > $(BANK_EQUIV)/netlist.log 2>&1
	$(BANK_RUN) $(SYNTH_EXE) ref --top stq_bank $(foreach lib,$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW),--lib $(lib)) \
	  --remove-port scan_out --findings $(BANK_EQUIV)/in/findings.txt -o $(BANK_EQUIV)/in/ref.v $(BANK_RTL) \
	  > $(BANK_EQUIV)/ref.log 2>&1
	cp -r $(BANK_BUILD)/synth/hints $(BANK_EQUIV)/in/hints
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'stq_bank'" \
	  "verilog_design2_top: 'stq_bank'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 4" \
	  "hints: ['in/hints']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 900" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(BANK_EQUIV)/job.yaml
	cd $$(realpath $(BANK_EQUIV)) && $(BANK_RUN) $(EQUIV_EXE) --config job.yaml

# PICTURE
bank-image: $(BANK_BUILD)/stq_bank_placed.def
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	  BANK_DEF=$(BANK_BUILD)/stq_bank_placed.def BANK_IMAGE=$(BANK_BUILD)/stq_bank_placed.png \
	  $(BANK_RUN) $(VIEW_EXE) -exit -no_splash flow/stq_bank/image.tcl

# SIGN-OFF
bank-early: $(BANK_BUILD)/stq_bank_placed.def
	$(BANK_RUN) $(SIGNOFF_EXE) run signoff/stq_bank.toml --early $(BANK_BUILD)/stq_bank_placed.def -j $(NUM_CORES) \
	  --out $(BANK_BUILD)/signoff_early

bank-design:
	$(BANK_RUN) $(SIGNOFF_EXE) run signoff/stq_bank.toml --only lock,design --out $(BANK_BUILD)/signoff_design

bank-clean:
	rm -rf $(BANK_WORK) $(BANK_BUILD)/synth $(BANK_VIEW_DIR) $(SRAM_VIEWS)
