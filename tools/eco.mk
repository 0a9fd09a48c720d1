# RELEASE 1.2 ECO
# The frozen 1.1 sources stay as they are. The change is a patch of the RTL and one of the testbench, applied
# to copies under build/eco/src. Files whose content is unchanged keep their dates, so nothing after them is redone.
ECO_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_BUILD    ?= $(ECO_ROOT)/build/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(wildcard $(ECO_ROOT)/eco/*.patch)
ECO_CPUS     ?= 0-3
ECO_RUN       = taskset -c $(ECO_CPUS)

.PHONY: eco-sources
eco-sources: $(ECO_BUILD)/src.done

$(ECO_BUILD)/src.done: $(wildcard $(ECO_ROOT)/rtl/*.sv $(ECO_ROOT)/tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_BUILD)/src.new
	mkdir -p $(ECO_BUILD)/src.new $(ECO_SRC)
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_BUILD)/src.new/
	cd $(ECO_BUILD)/src.new && for patch in $(ECO_PATCHES); do \
	  [ -s $$patch ] || continue; patch -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO_BUILD)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_BUILD)/src.new
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the frozen top, so that unchanged registers keep their names.
ECO_NETLIST  := $(ECO_BUILD)/synth/synth.v
ECO_RTL       = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# The copies keep their dates where their content is unchanged, so the patched sources' stamp only orders them.
$(ECO_RTL): $(ECO_BUILD)/src.done
	@test -f $@

$(ECO_NETLIST): $(ECO_RTL) $(TOP_SDC) $(BANK_LEF) $(BANK_LIB_SLOW) $(ECO_ROOT)/tools/synth.tcl
	mkdir -p $(dir $@)
	cd $(ECO_ROOT) && NUM_CORES=$(TOP_THREADS) CELL_LIB_SLOW=$(CELL_LIB_SLOW) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  MACRO_LIBS_SLOW=$(BANK_LIB_SLOW) MACRO_LEFS=$(BANK_LEF) \
	  $(ECO_RUN) $(SYNTH_EXE) tools/synth.tcl stq_top $(dir $@) $(TOP_SDC) $(ECO_RTL) > $(dir $@)/synth.log 2>&1 \
	  || (tail -20 $(dir $@)/synth.log; exit 1)

# CONES
# What the patched netlist changes, against the frozen netlist and the routed top.
ECO_CONES    := $(ECO_BUILD)/cones
TOP_BASE      = $(TOP_BUILD)/results/ihp-sg13g2/stq_top/base
ECO_RESULTS   = $(TOP_BUILD)/results/ihp-sg13g2/stq_top/eco

$(ECO_CONES)/cones.tcl: $(ECO_NETLIST) $(TOP_BASE)/6_final.v $(ECO_ROOT)/scripts/eco_cones.py
	mkdir -p $(dir $@)
	$(ECO_RUN) $(PYTHON_EXE) $(ECO_ROOT)/scripts/eco_cones.py --routed $(TOP_BASE)/6_final.v --new $(ECO_NETLIST) \
	  --lib $(CELL_LIB_SLOW) --lib $(BANK_LIB_SLOW) --inserted 'port:scan_out*' --inserted '*/scan_in*' \
	  --json $(ECO_CONES)/cones.json --tcl $@ > $(ECO_CONES)/cones.log
	head -1 $(ECO_CONES)/cones.log

# ECO ON THE ROUTED DATABASE
# The routed and filled 1.1 top takes the cones, and the flow's final report and GDS follow in a variant of
# their own.
ECO_TCL ?= $(ECO_ROOT)/flow/stq_top/eco.tcl
ECO_FLOW = $(ECO_RUN) $(FLOW_MAKE) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=eco

# The ECO is redone when the content of its inputs changes, not their dates: their SHA-256 is stamped beside its
# database.
ECO_ROUTE_INPUTS = $(ECO_CONES)/cones.tcl $(ECO_ROOT)/flow/stq_top/eco.tcl $(ECO_ROOT)/tools/eco_route_repair.tcl \
  $(ECO_ROOT)/flow/stq_top/layers.tcl $(TOP_BASE)/6_final.def

.PHONY: eco-route
eco-route: $(ECO_CONES)/cones.tcl
	@sum=$$(cat $(ECO_ROUTE_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_RESULTS)/6_1_fill.odb ] && [ "$$(cat $(ECO_RESULTS)/6_1_fill.inputs 2>/dev/null)" = "$$sum" ]; then \
	  echo "ECO: inputs unchanged, database kept"; exit 0; \
	fi; \
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.inputs $(ECO_RESULTS)/6_final.*; \
	mkdir -p $(ECO_RESULTS) && cp $(TOP_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	cd $(ECO_RESULTS) && ECO_START=$(TOP_BASE)/6_final.odb ECO_SDC=$(TOP_BASE)/6_final.sdc ECO_CONES=$< \
	  ECO_REPORT=$(ECO_RESULTS)/eco_changes.txt ECO_DRC=$(ECO_RESULTS)/eco_drc.rpt ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	  SLOW_LIBS="$(CELL_LIB_SLOW) $(BANK_LIB_SLOW)" FAST_LIBS="$(CELL_LIB_FAST) $(BANK_LIB_FAST)" PLATFORM_DIR=$(KIT_DIR) \
	  LAYERS_TCL=$(ECO_ROOT)/flow/stq_top/layers.tcl ECO_REPAIR_TCL=$(ECO_ROOT)/tools/eco_route_repair.tcl \
	  $(ECO_RUN) $(PNR_EXE) -threads $(TOP_THREADS) -exit $(ECO_TCL) > $(ECO_RESULTS)/eco.log 2>&1 \
	  || { tail -20 $(ECO_RESULTS)/eco.log; exit 1; }; \
	echo $$sum > $(ECO_RESULTS)/6_1_fill.inputs; \
	grep -E "^eco: (instances|nets|antenna|timing|no miss|buffers|scan: [0-9])" $(ECO_RESULTS)/eco.log

# FINAL REPORT AND GDS OF THE ECO
# Only the steps themselves run (do-), since the variant has no earlier stages for the flow to remake.
.PHONY: eco-final
eco-final: eco-route $(BANK_GDS)
	@if [ -f $(ECO_RESULTS)/6_final.odb ] && cmp -s $(ECO_RESULTS)/6_1_fill.inputs $(ECO_RESULTS)/6_final.inputs; then \
	  echo "ECO final report: database unchanged, kept"; \
	else \
	  cp $(TOP_BASE)/6_final.sdc $(ECO_RESULTS)/5_route.sdc && cp $(TOP_BASE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(ECO_FLOW) do-6_report > $(ECO_RESULTS)/6_report_make.log 2>&1 || { tail -20 $(ECO_RESULTS)/6_report_make.log; exit 1; }; \
	  cd $(ECO_RESULTS) && STAGE=6_final $(ECO_RUN) $(PNR_EXE) -threads $(TOP_THREADS) \
	    -exit $(ECO_ROOT)/flow/stq_top/write_def.tcl > 6_final_def.log 2>&1 || exit 1; \
	  cp $(ECO_RESULTS)/6_1_fill.inputs $(ECO_RESULTS)/6_final.inputs; \
	fi
	@sum=$$(cat $(ECO_RESULTS)/6_final.def $(BANK_GDS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/6_final.gds.inputs 2>/dev/null)" = "$$sum" ]; then \
	  echo "ECO GDS: DEF and bank GDS unchanged, merge skipped"; \
	else \
	  rm -f $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds.inputs; \
	  $(ECO_FLOW) do-gds > $(ECO_RESULTS)/gds_make.log 2>&1 || { tail -20 $(ECO_RESULTS)/gds_make.log; exit 1; }; \
	  echo $$sum > $(ECO_RESULTS)/6_final.gds.inputs; \
	fi

# TIMING OF THE ECO
# The routed ECO extracted by the router's rules, slow corner for setup and fast for hold, as for the top's stages.
.PHONY: eco-timing
eco-timing:
	cd $(ECO_RESULTS) && STAGE=6_final STAGE_SDC=$(ECO_RESULTS)/6_final.sdc \
	  SLOW_LIBS="$(CELL_LIB_SLOW) $(BANK_LIB_SLOW)" FAST_LIBS="$(CELL_LIB_FAST) $(BANK_LIB_FAST)" \
	  DIE_AREA="$(TOP_OUTLINE)" LAYERS_TCL=$(ECO_ROOT)/flow/stq_top/layers.tcl PLATFORM_DIR=$(KIT_DIR) \
	  $(ECO_RUN) $(PNR_EXE) -threads $(TOP_THREADS) -exit $(ECO_ROOT)/flow/stq_top/stage_timing.tcl \
	  > $(ECO_BUILD)/timing_eco.rpt 2>&1
	grep -E "^(worst|tns|corner region|region)" $(ECO_BUILD)/timing_eco.rpt

# FROZEN TABLE
# The ECO's sign-off configuration lists its exceptions to the frozen layout from the ECO's change list. The
# table is committed, so a later ECO run that changes other cells fails the frozen check.
.PHONY: eco-frozen
eco-frozen:
	$(PYTHON_EXE) $(ECO_ROOT)/scripts/eco_frozen.py $(ECO_RESULTS)/eco_changes.txt \
	  --start build/top/results/ihp-sg13g2/stq_top/base/6_final.def > $(ECO_ROOT)/signoff/stq_top_eco_frozen.toml

# SIGN-OFF CONFIGURATION OF THE ECO
# The lock and the design description on the patched sources, for CI, and the testbench, coverage and mutants
# on them.
.PHONY: eco-design eco-bench
eco-design: $(ECO_BUILD)/src.done
	cd $(ECO_ROOT) && $(SIGNOFF_EXE) run signoff/stq_top_eco.toml --only lock,design --out build/signoff/stq_top_eco.design

eco-bench: $(ECO_BUILD)/src.done
	cd $(ECO_ROOT) && $(SIGNOFF_EXE) run signoff/stq_top_eco.toml --only lock,design,bench,coverage,mutants -j 8 \
	  --out build/signoff/stq_top_eco.bench
