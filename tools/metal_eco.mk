# METAL-ONLY ECO
# Spare cells rewired on the routed top by an edit script, routed again incrementally, then the flow's final
# report and GDS merge in a variant of their own. METAL_EDITS names the edits, METAL_VARIANT the variant. The
# trial of release 1.3 is the default.
METAL_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
METAL_EDITS   ?= $(METAL_ROOT)/flow/stq_top/metal_trial.tcl
METAL_VARIANT ?= trial
METAL_CONFIG   = build/metal/stq_top_metal_$(METAL_VARIANT).toml
METAL_CHECKS  ?= frozen,routing,antenna,drc,lvs,equiv,rtl,slack,electrical,clocks,crossings
METAL_CPUS    ?= $(TOP_CPUS)
METAL_RUN      = taskset -c $(METAL_CPUS)
METAL_BASE     = $(TOP_BUILD)/results/ihp-sg13g2/stq_top/base
METAL_RESULTS  = $(TOP_BUILD)/results/ihp-sg13g2/stq_top/$(METAL_VARIANT)
METAL_FLOW     = $(METAL_RUN) $(FLOW_MAKE) NUM_CORES=$(TOP_THREADS) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
                 FLOW_VARIANT=$(METAL_VARIANT)

# The change is redone when the content of its inputs changes, not their dates.
METAL_INPUTS = $(METAL_EDITS) $(METAL_ROOT)/flow/eco/metal_eco.tcl $(METAL_ROOT)/flow/stq_top/layers.tcl $(METAL_BASE)/6_final.def

.PHONY: metal-route metal-final metal-signoff metal-spares
metal-route:
	@sum=$$(cat $(METAL_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(METAL_RESULTS)/6_1_fill.odb ] && [ "$$(cat $(METAL_RESULTS)/6_1_fill.inputs 2>/dev/null)" = "$$sum" ]; then \
	  echo "metal ECO: inputs unchanged, database kept"; exit 0; \
	fi; \
	rm -rf $(METAL_RESULTS) && mkdir -p $(METAL_RESULTS) && cp $(METAL_BASE)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc && \
	cd $(METAL_RESULTS) && ECO_START=$(METAL_BASE)/6_final.odb ECO_EDITS=$(METAL_EDITS) ECO_REPORT=$(METAL_RESULTS)/eco_changes.txt \
	  ECO_DRC=$(METAL_RESULTS)/eco_drc.rpt ECO_OUT=$(METAL_RESULTS)/6_1_fill.odb ECO_TOP_LAYER=TopMetal1 \
	  LAYERS_TCL=$(METAL_ROOT)/flow/stq_top/layers.tcl \
	  $(METAL_RUN) $(PNR_EXE) -threads $(TOP_THREADS) -exit $(METAL_ROOT)/flow/eco/metal_eco.tcl > $(METAL_RESULTS)/eco.log 2>&1 \
	  || { tail -20 $(METAL_RESULTS)/eco.log; exit 1; }; \
	echo $$sum > $(METAL_RESULTS)/6_1_fill.inputs; \
	grep -E "^eco: (trial|nets|antenna)|DRT-0199" $(METAL_RESULTS)/eco.log | tail -6

# Only the steps themselves run (do-), since the variant has no earlier stages for the flow to remake.
metal-final: metal-route $(BANK_GDS)
	cp $(METAL_BASE)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(METAL_BASE)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_FLOW) do-6_report > $(METAL_RESULTS)/6_report_make.log 2>&1 || { tail -20 $(METAL_RESULTS)/6_report_make.log; exit 1; }
	cd $(METAL_RESULTS) && STAGE=6_final $(METAL_RUN) $(PNR_EXE) -threads $(TOP_THREADS) \
	  -exit $(METAL_ROOT)/flow/stq_top/write_def.tcl > 6_final_def.log 2>&1
	rm -f $(METAL_RESULTS)/6_final.gds $(METAL_RESULTS)/6_1_merged.gds
	$(METAL_FLOW) do-gds > $(METAL_RESULTS)/gds_make.log 2>&1 || { tail -20 $(METAL_RESULTS)/gds_make.log; exit 1; }
	ls -l $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.gds

# The top's configuration with the variant's layout and the base layers, ports, pins and outline frozen
# against the routed top, on the checks that a metal-only change can break.
metal-signoff: metal-final
	mkdir -p build/metal
	$(PYTHON_EXE) scripts/metal_config.py signoff/stq_top.toml --variant $(METAL_VARIANT) \
	  --start build/top/results/ihp-sg13g2/stq_top/base/6_final.def --output $(METAL_CONFIG)
	$(METAL_RUN) $(SIGNOFF_EXE) run $(METAL_CONFIG) --only $(METAL_CHECKS) -j $(TOP_THREADS) \
	  --out build/signoff/stq_top_metal_$(METAL_VARIANT)

# The spare check on the variant's layout, with the spares that the change used set free.
metal-spares: metal-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-spares-top CHECK_TOP_DEF=$(METAL_RESULTS)/6_final.def \
	  SPARE_USED=$(METAL_RESULTS)/eco_changes.txt CHECKS_BUILD=build/metal
