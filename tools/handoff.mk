# HAND-OFF TO CHIP INTEGRATION
# Every view that the chip team reads, from the final layouts of both levels, in HANDOFF_DIR. The views are
# written from the final databases alone, so handoff-write can run again on layouts that are already built.
HANDOFF_DIR     ?= build/handoff
HANDOFF_CPUS    ?= $(TOP_CPUS)
HANDOFF_THREADS ?= $(TOP_THREADS)
HANDOFF_RUN      = taskset -c $(HANDOFF_CPUS)
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow:$(CELL_LIB_SLOW) typ:$(CELL_LIB_TYP) fast:$(CELL_LIB_FAST)

.PHONY: handoff handoff-write

handoff: bank-views top-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) handoff-write

# One session on a final database: log name, database, parasitics, libraries, mode, constraints, then what to write.
define handoff_session
	env STAGE_ODB=$(2) STAGE_SPEF=$(3) VIEW_LIBS="$(4)" VIEW_MODE=$(5) VIEW_SDC=$(6) DIE_AREA="$(TOP_OUTLINE)" $(7) \
	  $(HANDOFF_RUN) $(PNR_EXE) -exit -no_splash -threads $(HANDOFF_THREADS) $(TOP_ROOT)/flow/stq_top/write_views.tcl \
	  > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
endef

BANK_FINAL_SLOW_LIBS = $(CELL_LIB_SLOW) $(foreach sram,$(BANK_SRAMS),$(SRAM_VIEWS)/$(sram)_$(SRAM_SLOW).lib)

handoff-write:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK) $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc)

	# LAYOUT, ABSTRACTS, NETLISTS
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/gds/stq_top.gds
	cp $(BANK_GDS) $(HANDOFF_DIR)/gds/stq_bank.gds
	cp $(BANK_LEF) $(HANDOFF_DIR)/lef/stq_bank.lef
	cp $(BANK_BUILD)/synth/synth.v $(HANDOFF_DIR)/netlist/stq_bank_synth.v
	cp $(BANK_RESULTS)/6_final.v $(HANDOFF_DIR)/netlist/stq_bank.v
	cp $(TOP_NETLIST) $(HANDOFF_DIR)/netlist/stq_top_synth.v
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/netlist/stq_top.v

	# PARASITICS
	# The kit's rules hold one nominal RC model. The slow and fast files scale its capacitance by 1.12 and 0.88
	# through the SPEF's capacitance unit, as sign-off corners its own extraction with the same rules.
	for level in stq_bank:$(BANK_RESULTS) stq_top:$(TOP_RESULTS); do \
	  for corner in typ:1 slow:1.12 fast:0.88; do \
	    target=$(HANDOFF_DIR)/spef/$${level%%:*}_$${corner%%:*}.spef; \
	    sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT '$${corner#*:}' PF/' $${level#*:}/6_final.spef > $$target || exit 1; \
	    grep -q -m1 "^\*C_UNIT $${corner#*:} PF$$" $$target || { echo "$$target: no capacitance unit"; exit 1; }; \
	  done; \
	done

	# CONSTRAINTS BY MODE
	for mode in func shift; do \
	  $(call handoff_session,stq_bank_$$mode,$(BANK_RESULTS)/6_final.odb,$(HANDOFF_DIR)/spef/stq_bank_slow.spef,$(BANK_FINAL_SLOW_LIBS),$$mode,$(abspath $(BANK_SDC)),VIEW_MODE_SDC=$(abspath $(HANDOFF_DIR))/sdc/stq_bank_$$mode.sdc); \
	  $(call handoff_session,stq_top_$$mode,$(TOP_RESULTS)/6_final.odb,$(HANDOFF_DIR)/spef/stq_top_slow.spef,$(CELL_LIB_SLOW) $(BANK_LIB_SLOW),$$mode,$(TOP_SDC),VIEW_MODE_SDC=$(abspath $(HANDOFF_DIR))/sdc/stq_top_$$mode.sdc); \
	done

	# TOP TIMING VIEWS AND ABSTRACT
	# The views time the functional mode and drop the driving cell, as the bank's do, because a timing model
	# would count it into every arc.
	grep -v '^set_driving_cell ' $(TOP_SDC) > $(HANDOFF_WORK)/stq_top_views.sdc
	! grep -q 'set_driving_cell' $(HANDOFF_WORK)/stq_top_views.sdc
	cp $(BANK_LIB_SLOW) $(BANK_LIB_TYP) $(BANK_LIB_FAST) $(HANDOFF_DIR)/lib/
	for corner in $(HANDOFF_CORNERS); do \
	  set -- $$(echo $$corner | tr : ' '); \
	  views="VIEW_LIB=$(abspath $(HANDOFF_DIR))/lib/stq_top_$$1.lib"; \
	  if [ $$1 = slow ]; then views="$$views VIEW_LEF=$(abspath $(HANDOFF_DIR))/lef/stq_top.lef"; fi; \
	  $(call handoff_session,stq_top_$$1,$(TOP_RESULTS)/6_final.odb,$(HANDOFF_DIR)/spef/stq_top_$$1.spef,$$2 $(BANK_VIEWS)/stq_bank_$$1.lib,func,$(abspath $(HANDOFF_WORK))/stq_top_views.sdc,$$views); \
	done
	grep "^abstract:" $(HANDOFF_WORK)/stq_top_slow.log

	# MANIFEST AND NOTES
	$(handoff_notes) > $(HANDOFF_DIR)/README
	echo "humphreys-stq hand-off views, written by make handoff (tools/handoff.mk)" > $(HANDOFF_DIR)/MANIFEST
	$(handoff_manifest) >> $(HANDOFF_DIR)/MANIFEST
	cd $(HANDOFF_DIR) && find . -path ./work -prune -o -type f -print | sed 's|^\./||' | grep -v -x -e MANIFEST | sort > work/found
	cd $(HANDOFF_DIR) && awk 'NR > 3 && NF { print $$1 }' MANIFEST | sort > work/listed
	diff $(HANDOFF_DIR)/work/listed $(HANDOFF_DIR)/work/found
	rm -rf $(HANDOFF_WORK)
	cat $(HANDOFF_DIR)/MANIFEST

define handoff_notes
	printf '%s\n' \
	  "humphreys-stq hand-off views, written by make handoff (tools/handoff.mk)." \
	  "" \
	  "Layouts: bank $(BANK_RESULTS), top $(TOP_RESULTS)." \
	  "" \
	  "SPEF: laypnr's extraction (extract_parasitics) in the final stage of the layout flow, with the kit's" \
	  "OpenRCX rules (rcx_patterns.rules of the ihp-sg13g2 platform, the same file as the kit's" \
	  "IHP_rcx_patterns.rules). The rules hold one nominal RC model. The typ files are that extraction, and the" \
	  "slow and fast files the same with the capacitance unit set to 1.12 and 0.88 pF, the scaling that sign-off" \
	  "gives its own extraction at those corners. Sign-off extracts afresh, so its figures differ slightly." \
	  "" \
	  "Liberty: one corner a session with only that corner's libraries. The bank's views cover both modes (no" \
	  "case analysis) and the top's the functional mode. Both are written without the SDC's driving cell and" \
	  "with zero clock source latency, so the chip adds its own latency at the clock pins." \
	  "" \
	  "SDC: the project's constraints read with the mode set (func: scan_en = test_mode = 0, shift: both 1)" \
	  "and written back by the timer on the final layout at the slow corner, so the case analysis and the" \
	  "reference pins of the port budgets are resolved. The files need no procedure of the sign-off installation." \
	  "" \
	  "LEF: the top's abstract blocks every layer that it uses over the L, not over the notch."
endef

define handoff_manifest
	printf '%-28s %s\n' \
	  "File" "Contents" \
	  "----" "--------" \
	  "README" "notes on how the views were made" \
	  "gds/stq_top.gds" "top layout with the four bank instances merged in" \
	  "gds/stq_bank.gds" "bank partition layout" \
	  "lef/stq_top.lef" "top abstract: pins, supply pins, obstructions over the L" \
	  "lef/stq_bank.lef" "bank abstract, as the top was built on it" \
	  "lib/stq_top_slow.lib" "top timing view, slow 1.08 V 125 C, functional mode" \
	  "lib/stq_top_typ.lib" "top timing view, typical 1.20 V 25 C, functional mode" \
	  "lib/stq_top_fast.lib" "top timing view, fast 1.32 V -40 C, functional mode" \
	  "lib/stq_bank_slow.lib" "bank timing view, slow 1.08 V 125 C, both modes" \
	  "lib/stq_bank_typ.lib" "bank timing view, typical 1.20 V 25 C, both modes" \
	  "lib/stq_bank_fast.lib" "bank timing view, fast 1.32 V -40 C, both modes" \
	  "netlist/stq_top_synth.v" "top synthesized netlist, banks as black boxes" \
	  "netlist/stq_top.v" "top final netlist, with scan, tree and repair" \
	  "netlist/stq_bank_synth.v" "bank synthesized netlist" \
	  "netlist/stq_bank.v" "bank final netlist, with scan, tree and repair" \
	  "spef/stq_top_slow.spef" "top parasitics, slow corner (capacitance x 1.12)" \
	  "spef/stq_top_typ.spef" "top parasitics, typical corner (nominal)" \
	  "spef/stq_top_fast.spef" "top parasitics, fast corner (capacitance x 0.88)" \
	  "spef/stq_bank_slow.spef" "bank parasitics, slow corner (capacitance x 1.12)" \
	  "spef/stq_bank_typ.spef" "bank parasitics, typical corner (nominal)" \
	  "spef/stq_bank_fast.spef" "bank parasitics, fast corner (capacitance x 0.88)" \
	  "sdc/stq_top_func.sdc" "top constraints, functional mode" \
	  "sdc/stq_top_shift.sdc" "top constraints, scan shift mode" \
	  "sdc/stq_bank_func.sdc" "bank constraints, functional mode" \
	  "sdc/stq_bank_shift.sdc" "bank constraints, scan shift mode"
endef
