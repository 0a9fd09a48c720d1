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
MACRO_LIBS_FAST := $(foreach sram,$(BANK_SRAMS),$(SRAM_VIEWS)/$(sram)_$(SRAM_FAST).lib)
export MACRO_LEFS      := $(foreach sram,$(BANK_SRAMS),$(call sram_lef,$(sram)))
export TECH_LEF CELL_LEF

.PHONY: bank-synth bank-floorplan bank-gpl bank-place bank-outline bank-cts bank-grt bank-route bank-final bank-signoff bank-views bank-image-routed bank-ci bank-check bank-early bank-design \
        bank-equiv bank-image bank-clean

# SYNTHESIS
$(BANK_BUILD)/synth/synth.v: $(BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/tools.mk $(BANK_SRAM_LIBS)
	mkdir -p $(BANK_BUILD)/synth
	$(BANK_RUN) $(SYNTH_EXE) tools/synth.tcl stq_bank $(BANK_BUILD)/synth $(BANK_SDC) $(BANK_RTL) \
	  > $(BANK_BUILD)/synth/synth.log 2>&1 || (tail -20 $(BANK_BUILD)/synth/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(BANK_BUILD)/synth/synth.log

bank-synth: $(BANK_BUILD)/synth/synth.v

# STAGE INPUTS
# The flow takes the netlist and constraints as its synthesis results. A stage is redone when the content of its
# inputs changed: a netlist or constraint file of new content, or hooks and settings whose SHA-256 differs from the
# stamp written when the stage's database was last made. Settings count by their section of the flow's config.mk
# (FILE#SECTION, with _ for a space in the section's heading). Dates play no part, so a checkout or a copy that
# touches a file redoes nothing. Removing a stage's database makes the flow redo it and every later stage.
# The flow's floorplan and global-route stages repair timing with the margins of the clock tree's section, so
# those stages count that section too.
BANK_HOOKS := flow/stq_bank
BANK_SETTINGS := $(BANK_HOOKS)/config.mk
BANK_STAGE_INPUTS := \
  2_1_floorplan:$(BANK_SETTINGS)\#DESIGN,$(BANK_SETTINGS)\#CLOCK_TREE_AND_REPAIR,$(BANK_SETTINGS)\#VIEWS,$(BANK_HOOKS)/wire_rc.tcl,$(BANK_SETTINGS)\#FLOORPLAN,$(BANK_SETTINGS)\#PINS,$(BANK_HOOKS)/tracks.tcl,$(BANK_HOOKS)/keep_repeaters.tcl,$(BANK_HOOKS)/pins.tcl,$(BANK_HOOKS)/scan_swap.tcl \
  2_2_floorplan_macro:$(BANK_SETTINGS)\#MACROS_AND_ROWS,$(BANK_HOOKS)/macros.tcl,$(BANK_HOOKS)/regions.tcl \
  2_3_floorplan_tapcell:$(BANK_HOOKS)/rows.tcl \
  2_4_floorplan_pdn:$(BANK_SETTINGS)\#POWER_GRID,$(BANK_HOOKS)/pdn.tcl \
  3_3_place_gp:$(BANK_SETTINGS)\#PLACEMENT,$(BANK_HOOKS)/post_global_place.tcl,$(BANK_HOOKS)/spare_plan.tcl,flow/spares/insert.tcl,flow/spares/flops.tcl,$(BANK_HOOKS)/scan_stitch.tcl,$(BANK_HOOKS)/route_layers.tcl \
  3_4_place_resized:$(BANK_HOOKS)/place_repair.tcl \
  4_1_cts:$(BANK_SETTINGS)\#CLOCK_TREE_AND_REPAIR,$(BANK_HOOKS)/pre_cts.tcl,$(BANK_HOOKS)/post_cts.tcl,flow/spares/flops.tcl,flow/spares/clock_join.tcl,$(BANK_SDC) \
  5_1_grt:$(BANK_SETTINGS)\#ROUTING,$(BANK_SETTINGS)\#CLOCK_TREE_AND_REPAIR,$(BANK_HOOKS)/route_layers.tcl,$(BANK_HOOKS)/antenna_guard.tcl \
  5_2_route:$(BANK_SETTINGS)\#ROUTING,$(BANK_HOOKS)/pin_vias.tcl,tools/bank_route_repair.tcl \
  5_3_fillcell:$(BANK_SETTINGS)\#FILL

# Prints the SHA-256 of one stage's inputs.
define bank_stage_sum
	stage_sum() { \
	  for item in $$(echo $$1 | tr , ' '); do \
	    file=$${item%%#*}; \
	    if [ "$$file" = "$$item" ]; then cat $$file; \
	    else awk -v head="# $$(echo $${item#*#} | tr _ ' ')" \
	      '$$0 == head { on = 1 } /^# [A-Z][A-Z ]*$$/ && $$0 != head { on = 0 } on' $$file; fi; \
	  done | sha256sum | cut -d' ' -f1; \
	}
endef

define bank_stage_inputs
	mkdir -p $(BANK_RESULTS) $(BANK_LOGS)
	@for file in 1_2_yosys.v:$(BANK_BUILD)/synth/synth.v 1_2_yosys.sdc:$(BANK_SDC); do \
	  target=$(BANK_RESULTS)/$${file%%:*}; source=$${file#*:}; \
	  if ! cmp -s $$source $$target; then cp $$source $$target; rm -f $(BANK_RESULTS)/1_synth.*; fi; \
	done
	@$(bank_stage_sum); \
	for entry in $(BANK_STAGE_INPUTS); do \
	  stage=$(BANK_RESULTS)/$${entry%%:*}; \
	  if [ -f $$stage.odb ] && [ "$$(cat $$stage.inputs 2>/dev/null)" != "$$(stage_sum $${entry#*:})" ]; then \
	    echo "inputs of $${entry%%:*} changed: redoing it"; rm -f $$stage.odb; \
	  fi; \
	done
endef

define bank_stage_stamps
	@$(bank_stage_sum); \
	for entry in $(BANK_STAGE_INPUTS); do \
	  stage=$(BANK_RESULTS)/$${entry%%:*}; \
	  if [ -f $$stage.odb ]; then stage_sum $${entry#*:} > $$stage.inputs; fi; \
	done
endef

# One call of the flow up to a result, with the inputs checked before and stamped after.
define bank_flow_to
	$(bank_stage_inputs)
	$(BANK_RUN) $(BANK_FLOW) $(1)
	$(bank_stage_stamps)
endef

define bank_def
	STAGE_ODB=$(BANK_RESULTS)/$(1).odb STAGE_DEF=$(BANK_RESULTS)/$(1).def \
	  $(BANK_RUN) $(PNR_EXE) -exit -no_splash flow/stq_bank/write_def.tcl > $(BANK_LOGS)/$(1)_def.log 2>&1
endef

# Timing of a saved stage at both corners, with placement or global-route parasitics.
define bank_timing
	STAGE_ODB=$(BANK_RESULTS)/$(1).odb BANK_SDC=$(BANK_SDC) PARASITICS=$(2) \
	  SLOW_LIBS="$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)" FAST_LIBS="$(CELL_LIB_FAST) $(MACRO_LIBS_FAST)" \
	  RC_SCRIPT=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  $(BANK_RUN) $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/stq_bank/report_stage.tcl \
	  > $(BANK_BUILD)/$(1)_timing.rpt 2>&1
	grep -E "^(corner|wns|tns|worst|utilization|cells|overflow|sram)" $(BANK_BUILD)/$(1)_timing.rpt
endef

# FLOORPLAN, GRID, SCAN SWAP
bank-floorplan: $(BANK_BUILD)/synth/synth.v
	$(call bank_flow_to,$(BANK_RESULTS)/2_floorplan.odb)
	$(foreach stage,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn,$(call bank_def,$(stage));)

# GLOBAL PLACEMENT AND SCAN STITCH
bank-gpl: bank-floorplan
	$(call bank_flow_to,$(BANK_RESULTS)/3_3_place_gp.odb)
	$(call bank_def,3_3_place_gp)

# DETAILED PLACEMENT AND PLACED TIMING
bank-place: bank-gpl
	$(call bank_flow_to,$(BANK_RESULTS)/3_5_place_dp.odb)
	$(call bank_def,3_4_place_resized)
	$(call bank_def,3_5_place_dp)
	cp $(BANK_RESULTS)/3_5_place_dp.def $(BANK_BUILD)/stq_bank_placed.def
	SLOW_LIBS="$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)" PLACED_ODB=$(BANK_RESULTS)/3_5_place_dp.odb \
	  BANK_SDC=$(BANK_SDC) RC_SCRIPT=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  $(BANK_RUN) $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/stq_bank/report_placed.tcl \
	  > $(BANK_BUILD)/placed_timing.rpt 2>&1
	grep -E "^(wns|tns|worst)" $(BANK_BUILD)/placed_timing.rpt

# OUTLINE
# The outline that the placed bank asks for, against the one in the settings. OUTLINE_DEF names another placement.
OUTLINE_DEF ?= $(BANK_BUILD)/stq_bank_placed.def
bank-outline:
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" OUTLINE_DEF=$(OUTLINE_DEF) \
	  FLOW_CONFIG=flow/stq_bank/config.mk $(BANK_RUN) $(PNR_EXE) -exit -no_splash flow/stq_bank/outline.tcl \
	  > $(BANK_BUILD)/outline.log 2>&1; status=$$?; grep -E "^(outline|FAIL)" $(BANK_BUILD)/outline.log; exit $$status

# CLOCK TREE, SRAM CLOCK BRANCHES, REPAIR
bank-cts: bank-place
	$(call bank_flow_to,$(BANK_RESULTS)/4_cts.odb)
	$(call bank_def,4_1_cts)
	grep -E "^sram clocks|^worst slack|^tns" $(BANK_LOGS)/4_1_cts.log
	$(call bank_timing,4_1_cts,placement)

# GLOBAL ROUTE AND ANTENNA REPAIR
# Routing is judged here first: overflow in the log, timing from global-route parasitics.
bank-grt: bank-cts
	$(call bank_flow_to,$(BANK_RESULTS)/5_1_grt.odb)
	$(call bank_def,5_1_grt)
	grep -E "GRT-0096|GRT-0018|Total|overflow" $(BANK_LOGS)/5_1_grt.log | tail -8
	$(call bank_timing,5_1_grt,global_routing)

# DETAILED ROUTE AND FILL
bank-route: bank-grt
	$(call bank_flow_to,$(BANK_RESULTS)/5_route.odb)
	$(call bank_def,5_2_route)
	$(call bank_def,5_3_fillcell)
	grep -E "DRT-0199|Number of violations|antenna" $(BANK_LOGS)/5_2_route.log | tail -6

# FINAL REPORT AND GDS
# The flow's last step extracts the layout, writes the final database, DEF and netlist, and KLayout merges the
# GDS of the cells and SRAMs into it.
bank-final: bank-route
	$(call bank_flow_to,$(BANK_LOGS)/6_report.log $(BANK_RESULTS)/6_final.v $(BANK_RESULTS)/6_final.sdc)
	$(call final_gds,$(BANK_RUN) $(BANK_FLOW),$(BANK_RESULTS),$(foreach sram,$(BANK_SRAMS),$(KIT_DIR)/gds/$(sram).gds))
	cmp -s $(BANK_RESULTS)/6_final.def $(BANK_BUILD)/stq_bank_final.def || cp $(BANK_RESULTS)/6_final.def $(BANK_BUILD)/stq_bank_final.def
	cmp -s $(BANK_RESULTS)/6_final.gds $(BANK_BUILD)/stq_bank.gds || cp $(BANK_RESULTS)/6_final.gds $(BANK_BUILD)/stq_bank.gds
	cmp -s $(BANK_RESULTS)/6_final.v $(BANK_BUILD)/stq_bank_final.v || cp $(BANK_RESULTS)/6_final.v $(BANK_BUILD)/stq_bank_final.v

# VIEWS FOR THE TOP
# A timing view for each corner, written in a session of its own from the routed bank and its extracted
# parasitics, with the constraints read without the driving cell, and the abstract with the GDS beside it.
# The views are written aside and replace the old ones only where their content differs, because the top's
# flow redoes its stages by the dates of the views.
BANK_VIEW_DIR := $(abspath $(BANK_BUILD)/views)
BANK_VIEW_NEW := $(BANK_VIEW_DIR)/written
bank-views: bank-final
	rm -rf $(BANK_VIEW_NEW)
	mkdir -p $(BANK_VIEW_NEW)
	for corner in slow:$(SRAM_SLOW):$(CELL_LIB_SLOW) fast:$(SRAM_FAST):$(CELL_LIB_FAST) typ:$(SRAM_TYP):$(CELL_LIB_TYP); do \
	  set -- $$(echo $$corner | tr : ' '); name=$$1; sram=$$2; cells=$$3; \
	  VIEW_CORNER=$$name VIEW_LIBS="$$cells $(foreach sram,$(BANK_SRAMS),$(SRAM_VIEWS)/$(sram)_$$sram.lib)" \
	    STAGE_ODB=$(BANK_RESULTS)/6_final.odb STAGE_SPEF=$(BANK_RESULTS)/6_final.spef BANK_SDC=$(BANK_SDC) \
	    TIMING_VIEWS=1 VIEWS_DIR=$(BANK_VIEW_NEW) RC_SCRIPT=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	    $(BANK_RUN) $(PNR_EXE) -exit -no_splash -threads $(NUM_CORES) flow/stq_bank/write_views.tcl \
	    > $(BANK_VIEW_DIR)/$$name.log 2>&1 || exit 1; \
	done
	for view in stq_bank.lef stq_bank_slow.lib stq_bank_fast.lib stq_bank_typ.lib; do \
	  cmp -s $(BANK_VIEW_NEW)/$$view $(BANK_VIEW_DIR)/$$view || cp $(BANK_VIEW_NEW)/$$view $(BANK_VIEW_DIR)/$$view || exit 1; \
	done
	rm -rf $(BANK_VIEW_NEW)
	cmp -s $(BANK_BUILD)/stq_bank.gds $(BANK_VIEW_DIR)/stq_bank.gds || cp $(BANK_BUILD)/stq_bank.gds $(BANK_VIEW_DIR)/stq_bank.gds
	ls $(BANK_VIEW_DIR)/stq_bank.lef $(BANK_VIEW_DIR)/stq_bank.gds \
	  $(BANK_VIEW_DIR)/stq_bank_slow.lib $(BANK_VIEW_DIR)/stq_bank_fast.lib $(BANK_VIEW_DIR)/stq_bank_typ.lib

# The CI target: the flow through global placement and the detailed placement that makes it legal, then the
# floorplan and constraint checks and the spare modules' check on it.
bank-ci: bank-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) bank-check
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-spares-bank CHECK_BANK_DEF=$(BANK_BUILD)/stq_bank_placed.def \
	  CHECKS_BUILD=$(BANK_BUILD)/checks_placed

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

# PICTURES
# The feedthroughs are drawn as highlights, which need the viewer's window. It stays hidden, and a time limit ends
# it if the script hangs. With its window the viewer exits with 0 whatever the script does, so a run counts only
# when its log has the script's line and the picture was written.
BANK_IMAGE_ENV = QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
                 BANK_IMAGE_WIDTH=1400
BANK_IMAGE_RUN = $(BANK_RUN) timeout 300 $(VIEW_EXE) -gui -no_init -no_splash -threads 1 flow/stq_bank/image.tcl

bank-image: $(BANK_BUILD)/stq_bank_placed.def
	rm -f $(BANK_BUILD)/stq_bank_placed.png
	$(BANK_IMAGE_ENV) BANK_DEF=$(BANK_BUILD)/stq_bank_placed.def BANK_IMAGE=$(BANK_BUILD)/stq_bank_placed.png \
	  $(BANK_IMAGE_RUN) > $(BANK_BUILD)/image_placed.log 2>&1; \
	  grep "^bank picture" $(BANK_BUILD)/image_placed.log || { tail -5 $(BANK_BUILD)/image_placed.log; exit 1; }
	ls -l $(BANK_BUILD)/stq_bank_placed.png

# The README's picture
bank-image-routed: $(BANK_BUILD)/stq_bank_final.def
	rm -f $(BANK_BUILD)/stq_bank_routed.png
	$(BANK_IMAGE_ENV) BANK_DEF=$(BANK_BUILD)/stq_bank_final.def BANK_IMAGE=$(BANK_BUILD)/stq_bank_routed.png \
	  $(BANK_IMAGE_RUN) > $(BANK_BUILD)/image_routed.log 2>&1; \
	  grep "^bank picture" $(BANK_BUILD)/image_routed.log || { tail -5 $(BANK_BUILD)/image_routed.log; exit 1; }
	cp $(BANK_BUILD)/stq_bank_routed.png doc/images/stq_bank.png
	ls -l doc/images/stq_bank.png

# SIGN-OFF
bank-early: $(BANK_BUILD)/stq_bank_placed.def
	$(BANK_RUN) $(SIGNOFF_EXE) run signoff/stq_bank.toml --early $(BANK_BUILD)/stq_bank_placed.def -j $(NUM_CORES) \
	  --out $(BANK_BUILD)/signoff_early

# The whole sign-off on the routed bank, in the background of a long wait.
bank-signoff: $(BANK_BUILD)/stq_bank_final.def $(BANK_BUILD)/stq_bank.gds
	$(BANK_RUN) $(SIGNOFF_EXE) run signoff/stq_bank.toml -j $(NUM_CORES) --out $(BANK_BUILD)/signoff_full

bank-design:
	$(BANK_RUN) $(SIGNOFF_EXE) run signoff/stq_bank.toml --only lock,design --out $(BANK_BUILD)/signoff_design

bank-clean:
	rm -rf $(BANK_WORK) $(BANK_BUILD)/synth $(BANK_VIEW_DIR) $(SRAM_VIEWS)
