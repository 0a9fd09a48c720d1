include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

# TOP LEVEL
TOP_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOP_BUILD    ?= $(TOP_ROOT)/build/top
TOP_CPUS     ?= 8-11
TOP_THREADS  := 4
TOP_RUN       = taskset -c $(TOP_CPUS)
TOP_CONFIG   := $(TOP_ROOT)/flow/stq_top/config.mk
TOP_RESULTS   = $(TOP_BUILD)/results/ihp-sg13g2/stq_top/base
export TOP_SDC      := $(TOP_ROOT)/constraints/stq_top.sdc
export TOP_NETLIST  ?= $(TOP_BUILD)/synth/synth.v

# BANK VIEWS
BANK_VIEWS   ?= $(TOP_ROOT)/build/bank/views
export BANK_LEF      ?= $(BANK_VIEWS)/stq_bank.lef
export BANK_LIB_SLOW ?= $(BANK_VIEWS)/stq_bank_slow.lib
export BANK_LIB_FAST ?= $(BANK_VIEWS)/stq_bank_fast.lib
export BANK_LIB_TYP  ?= $(BANK_VIEWS)/stq_bank_typ.lib
export BANK_GDS      ?= $(BANK_VIEWS)/stq_bank.gds

# SYNTHESIS
# The banks are left out of the sources, so each instance stays a black box timed by its views.
TOP_RTL      ?= $(filter-out rtl/stq_bank%,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(TOP_ROOT)/designs/stq_top.json"))["files"]))'))

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(BANK_LEF) $(BANK_LIB_SLOW) $(TOP_ROOT)/tools/synth.tcl
	mkdir -p $(dir $@)
	cd $(TOP_ROOT) && NUM_CORES=$(TOP_THREADS) CELL_LIB_SLOW=$(CELL_LIB_SLOW) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  MACRO_LIBS_SLOW=$(BANK_LIB_SLOW) MACRO_LEFS=$(BANK_LEF) \
	  $(TOP_RUN) $(SYNTH_EXE) tools/synth.tcl stq_top $(dir $@) $(TOP_SDC) $(TOP_RTL) > $(dir $@)/synth.log 2>&1 \
	  || (tail -20 $(dir $@)/synth.log; exit 1)

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# FLOORPLAN AND PLACEMENT
# The netlist comes from synthesis above, so the flow's own synthesis outputs are taken as
# made (-o) and each call runs only the stages that are out of date.
TOP_FLOW = $(TOP_RUN) $(FLOW_MAKE) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_BUILD) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_HOOKS = $(TOP_ROOT)/flow/stq_top
TOP_STAGE_HOOKS = \
  2_1_floorplan:$(TOP_CONFIG) 2_1_floorplan:$(TOP_HOOKS)/tracks.tcl 2_1_floorplan:$(TOP_HOOKS)/pins.tcl \
  2_1_floorplan:$(TOP_HOOKS)/outline.tcl 2_1_floorplan:$(TOP_ROOT)/flow/stq_bank/scan_swap.tcl \
  2_2_floorplan_macro:$(TOP_HOOKS)/place_banks.tcl 2_2_floorplan_macro:$(TOP_HOOKS)/bank_supply.tcl \
  2_4_floorplan_pdn:$(TOP_HOOKS)/pdn.tcl 2_4_floorplan_pdn:$(TOP_HOOKS)/post_pdn.tcl \
  2_4_floorplan_pdn:$(TOP_HOOKS)/south_feed.tcl 2_4_floorplan_pdn:$(TOP_HOOKS)/outer_margins.tcl \
  3_3_place_gp:$(TOP_HOOKS)/post_global_place.tcl 3_3_place_gp:$(TOP_HOOKS)/reset_stages.tcl \
  3_3_place_gp:$(TOP_HOOKS)/reset_find.tcl 3_3_place_gp:$(TOP_HOOKS)/scan_stitch.tcl \
  3_3_place_gp:$(TOP_HOOKS)/spare_plan.tcl 3_3_place_gp:$(TOP_ROOT)/flow/spares/insert.tcl \
  3_3_place_gp:$(TOP_ROOT)/flow/spares/flops.tcl 4_1_cts:$(TOP_HOOKS)/pre_cts.tcl 4_1_cts:$(TOP_HOOKS)/post_cts.tcl \
  4_1_cts:$(TOP_ROOT)/flow/spares/clock_join.tcl \
  5_1_grt:$(TOP_HOOKS)/bank_antennas.tcl 2_1_floorplan:$(TOP_HOOKS)/layers.tcl \
  5_2_route:$(TOP_ROOT)/tools/top_route_repair.tcl 2_3_floorplan_tapcell:$(TOP_HOOKS)/rows.tcl

# A stage is redone when the content of its hooks or settings changed: their SHA-256 is stamped
# beside the stage's database when it is made. Dates play no part, so a new checkout redoes nothing.
TOP_STAGES = $(sort $(foreach pair,$(TOP_STAGE_HOOKS),$(firstword $(subst :, ,$(pair)))))

define top_stage_sum
	stage_sum() { \
	  for pair in $(TOP_STAGE_HOOKS); do [ "$${pair%%:*}" = "$$1" ] && cat $${pair#*:}; done | sha256sum | cut -d' ' -f1; \
	}
endef

define top_stale_stages
	@$(top_stage_sum); \
	for stage in $(TOP_STAGES); do \
	  odb=$(TOP_RESULTS)/$$stage.odb; \
	  if [ -f $$odb ] && [ "$$(cat $(TOP_RESULTS)/$$stage.inputs 2>/dev/null)" != "$$(stage_sum $$stage)" ]; then \
	    echo "inputs of $$stage changed: redoing it"; rm -f $$odb; \
	  fi; \
	done
endef

define top_stage_stamps
	@$(top_stage_sum); \
	for stage in $(TOP_STAGES); do \
	  odb=$(TOP_RESULTS)/$$stage.odb; \
	  if [ -f $$odb ]; then stage_sum $$stage > $(TOP_RESULTS)/$$stage.inputs; fi; \
	done
endef

# The flow takes both files as made, so a new netlist or constraint file also removes the
# first database, and every stage after it is then redone.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(dir $@)
	cmp -s $< $@ || (cp $< $@ && rm -f $(TOP_RESULTS)/1_synth.*)

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	cmp -s $< $@ || (cp $< $@ && rm -f $(TOP_RESULTS)/1_synth.*)

.PHONY: top-floorplan top-place
top-floorplan: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	$(top_stale_stages)
	$(TOP_FLOW) floorplan
	$(top_stage_stamps)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-def TOP_STAGE=2_floorplan

top-place: top-floorplan
	$(TOP_FLOW) place place_repair_timing
	$(top_stage_stamps)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-def TOP_STAGE=3_place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-def TOP_STAGE=3_6_place_repair_timing

# The CI target: the top through detailed placement, and the spare modules' check on it.
.PHONY: top-ci
top-ci: top-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-spares-top CHECK_TOP_DEF=$(TOP_RESULTS)/3_place.def \
	  CHECKS_BUILD=$(TOP_BUILD)/checks_placed

# CLOCK TREE AND ROUTING
# Each stage keeps its database and DEF. The GDS waits for the bank's own GDS.
.PHONY: top-cts top-grt top-route
top-cts: top-place
	$(top_stale_stages)
	$(TOP_FLOW) $(TOP_RESULTS)/4_cts.odb
	$(top_stage_stamps)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-def TOP_STAGE=4_cts

top-grt: top-cts
	$(top_stale_stages)
	$(TOP_FLOW) $(TOP_RESULTS)/5_1_grt.odb
	$(top_stage_stamps)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-def TOP_STAGE=5_1_grt

top-route: top-grt
	$(top_stale_stages)
	$(TOP_FLOW) $(TOP_RESULTS)/5_2_route.odb
	$(top_stage_stamps)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-def TOP_STAGE=5_2_route

# FILL AND GDS
# The GDS takes the four bank instances from the bank's own GDS.
.PHONY: top-final
top-final: top-route $(BANK_GDS)
	$(TOP_FLOW) $(TOP_BUILD)/logs/ihp-sg13g2/stq_top/base/6_report.log $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-def TOP_STAGE=6_final
	$(call final_gds,$(TOP_FLOW),$(TOP_RESULTS),$(BANK_GDS))

# DEF OF A STAGE
# The router's database is read by the router alone, so each stage is also written as DEF.
.PHONY: top-def
top-def:
	cd $(TOP_RESULTS) && STAGE=$(TOP_STAGE) $(TOP_RUN) $(PNR_EXE) -threads $(TOP_THREADS) \
	  -exit $(TOP_ROOT)/flow/stq_top/write_def.tcl > $(TOP_STAGE)_def.log 2>&1

# OUTLINE
# The L that the bank's abstract and the placed top ask for, against the one in the settings. TOP_OUTLINE_DEF
# names another placement.
TOP_OUTLINE_DEF ?= $(wildcard $(TOP_RESULTS)/3_6_place_repair_timing.def)
.PHONY: top-outline
top-outline:
	mkdir -p $(TOP_BUILD)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) BANK_LEF=$(BANK_LEF) TOP_DEF=$(TOP_OUTLINE_DEF) FLOW_CONFIG=$(TOP_CONFIG) \
	  $(TOP_RUN) $(PNR_EXE) -exit -no_splash $(TOP_ROOT)/flow/stq_top/derive_outline.tcl > $(TOP_BUILD)/outline.log 2>&1; \
	  status=$$?; grep -E "^(outline|FAIL)" $(TOP_BUILD)/outline.log; exit $$status

# NOTCH CHECK OF A STAGE
# The flow checks the grid when it is built, and this target checks any later stage.
TOP_STAGE    ?= 3_6_place_repair_timing
TOP_OUTLINE   = $(shell sed -n 's/^export DIE_AREA = //p' $(TOP_CONFIG))
.PHONY: top-notch
top-notch:
	cd $(TOP_RESULTS) && STAGE=$(TOP_STAGE) DIE_AREA="$(TOP_OUTLINE)" $(TOP_RUN) $(PNR_EXE) -threads $(TOP_THREADS) \
	  -exit $(TOP_ROOT)/flow/stq_top/notch_stage.tcl > $(TOP_BUILD)/notch_$(TOP_STAGE).log 2>&1 \
	  || (tail -5 $(TOP_BUILD)/notch_$(TOP_STAGE).log; exit 1)
	grep "^notch" $(TOP_BUILD)/notch_$(TOP_STAGE).log

# TOPMETAL2 SPACING OF A STAGE
.PHONY: top-tm2
top-tm2:
	cd $(TOP_RESULTS) && STAGE=$(TOP_STAGE) $(TOP_RUN) $(PNR_EXE) -threads $(TOP_THREADS) \
	  -exit $(TOP_ROOT)/flow/stq_top/tm2_stage.tcl > $(TOP_BUILD)/tm2_$(TOP_STAGE).log 2>&1 \
	  || (tail -5 $(TOP_BUILD)/tm2_$(TOP_STAGE).log; exit 1)
	grep "^TopMetal2" $(TOP_BUILD)/tm2_$(TOP_STAGE).log

# TIMING OF A STAGE
# Slack at the slow corner for setup and the fast one for hold, with the cells of each region and
# the utilization of the corner region, in timing_STAGE.rpt.
TOP_STAGE_SDC = $(TOP_RESULTS)/$(if $(filter 2_% 3_%,$(TOP_STAGE)),3_place,$(if $(filter 4_%,$(TOP_STAGE)),4_cts,5_1_grt)).sdc
.PHONY: top-timing top-placed-timing
top-timing:
	cd $(TOP_RESULTS) && STAGE=$(TOP_STAGE) STAGE_SDC=$(TOP_STAGE_SDC) \
	  SLOW_LIBS="$(CELL_LIB_SLOW) $(BANK_LIB_SLOW)" FAST_LIBS="$(CELL_LIB_FAST) $(BANK_LIB_FAST)" \
	  DIE_AREA="$(TOP_OUTLINE)" LAYERS_TCL=$(TOP_ROOT)/flow/stq_top/layers.tcl PLATFORM_DIR=$(KIT_DIR) \
	  $(TOP_RUN) $(PNR_EXE) -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/stq_top/stage_timing.tcl \
	  > $(TOP_BUILD)/timing_$(TOP_STAGE).rpt 2>&1
	grep -E "^(worst|tns|corner region|region)" $(TOP_BUILD)/timing_$(TOP_STAGE).rpt

top-placed-timing:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-timing TOP_STAGE=3_6_place_repair_timing

# CORE RESET OF A STAGE
# The core reset's trees, where their sinks and stages sit, and the worst recovery slack into each region and
# bank at the slow corner, in reset_STAGE.rpt.
.PHONY: top-reset
top-reset:
	cd $(TOP_RESULTS) && STAGE=$(TOP_STAGE) STAGE_SDC=$(TOP_STAGE_SDC) SLOW_LIBS="$(CELL_LIB_SLOW) $(BANK_LIB_SLOW)" \
	  DIE_AREA="$(TOP_OUTLINE)" PLATFORM_DIR=$(KIT_DIR) \
	  $(TOP_RUN) $(PNR_EXE) -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/stq_top/reset_tree.tcl \
	  > $(TOP_BUILD)/reset_$(TOP_STAGE).rpt 2>&1
	grep -E "^(reset|recovery|  (buffers|bank pin|corner|south arm|east arm))" $(TOP_BUILD)/reset_$(TOP_STAGE).rpt
	grep -q "^recovery" $(TOP_BUILD)/reset_$(TOP_STAGE).rpt

# PIN ACCESS TRIAL
# Routes the interface nets of one R270 bank on the placed top. A violation left by the
# router fails the trial.
TOP_TRIAL = $(TOP_BUILD)/pin_access
.PHONY: top-pin-access
top-pin-access:
	mkdir -p $(TOP_TRIAL)
	cd $(TOP_RESULTS) && STAGE=3_6_place_repair_timing TRIAL_DIR=$(TOP_TRIAL) LAYERS_TCL=$(TOP_ROOT)/flow/stq_top/layers.tcl \
	  $(TOP_RUN) $(PNR_EXE) -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/stq_top/pin_access_trial.tcl \
	  > $(TOP_TRIAL)/trial.log 2>&1
	grep -E "Number of violations|Total wire length =|pin access trial" $(TOP_TRIAL)/trial.log
	grep -q "Complete detail routing" $(TOP_TRIAL)/trial.log
	test ! -s $(TOP_TRIAL)/drc.rpt

# GLOBAL ROUTE BEFORE THE TREE
TOP_ROUTE = $(TOP_BUILD)/global_route
.PHONY: top-global-route
top-global-route:
	mkdir -p $(TOP_ROUTE)
	cd $(TOP_RESULTS) && STAGE=3_6_place_repair_timing ROUTE_DIR=$(TOP_ROUTE) LAYERS_TCL=$(TOP_ROOT)/flow/stq_top/layers.tcl \
	  $(TOP_RUN) $(PNR_EXE) -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/stq_top/global_route.tcl \
	  > $(TOP_ROUTE)/global_route.log 2>&1
	grep -E "Total|overflow|Overflow" $(TOP_ROUTE)/global_route.log | tail -20

# PICTURE
.PHONY: top-picture
top-picture:
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(BANK_LEF)" PICTURE_DEF=$(TOP_RESULTS)/3_6_place_repair_timing.def \
	PICTURE_PNG=$(TOP_BUILD)/stq_top_placed.png PICTURE_RESOLUTION=5 QT_QPA_PLATFORM=offscreen \
	PICTURE_CORNER="3780 0 $(word 3,$(TOP_OUTLINE)) 760" PICTURE_CORNER_PNG=$(TOP_BUILD)/stq_top_corner.png \
	  $(TOP_RUN) $(VIEW_EXE) -no_init -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/stq_top/picture.tcl

# The routed die at about 800 pixels across, and its corner region
.PHONY: top-routed-picture
top-routed-picture:
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(BANK_LEF)" PICTURE_DEF=$(TOP_RESULTS)/6_final.def \
	PICTURE_PNG=$(TOP_BUILD)/stq_top_routed.png PICTURE_RESOLUTION=6.4 QT_QPA_PLATFORM=offscreen \
	PICTURE_CORNER="3780 0 $(word 3,$(TOP_OUTLINE)) 760" PICTURE_CORNER_PNG=$(TOP_BUILD)/stq_top_routed_corner.png \
	  $(TOP_RUN) $(VIEW_EXE) -no_init -threads $(TOP_THREADS) -exit $(TOP_ROOT)/flow/stq_top/picture.tcl

# The south arm with the far bank's request and response buses highlighted across the near bank. The picture
# needs the viewer's highlights, so it runs with its window hidden, and a time limit ends it if the script fails.
.PHONY: top-arm-picture
top-arm-picture:
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(BANK_LEF)" PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_NEAR_BANK=u_bank1 \
	PICTURE_WIDTH=1600 PICTURE_PNG=$(TOP_ROOT)/doc/images/stq_top_arm.png DIE_AREA="$(TOP_OUTLINE)" QT_QPA_PLATFORM=offscreen \
	  $(TOP_RUN) timeout 300 $(VIEW_EXE) -gui -no_init -no_splash -threads $(TOP_THREADS) $(TOP_ROOT)/flow/stq_top/arm_picture.tcl \
	  > $(TOP_BUILD)/arm_picture.log 2>&1 || { tail -5 $(TOP_BUILD)/arm_picture.log; exit 1; }
	grep "^arm picture" $(TOP_BUILD)/arm_picture.log
	ls -l $(TOP_ROOT)/doc/images/stq_top_arm.png

# SIGN-OFF
.PHONY: top-early top-design
top-early:
	cd $(TOP_ROOT) && $(TOP_RUN) $(SIGNOFF_EXE) run signoff/stq_top.toml --early $(TOP_RESULTS)/3_6_place_repair_timing.def \
	  -D bank_views=$(BANK_VIEWS) -j $(TOP_THREADS) --out $(TOP_BUILD)/signoff_early

top-design:
	cd $(TOP_ROOT) && $(SIGNOFF_EXE) run signoff/stq_top.toml --only lock,design -D bank_views=$(BANK_VIEWS) --out $(TOP_BUILD)/signoff_design
