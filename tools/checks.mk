# OWN CHECKS
# Each run is pinned to two CPUs outside the layout's and has a time limit. A run that does not print its PASS
# line fails, whatever its exit code.
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

CHECKS_BUILD    ?= build/checks
CHECKS_CPUS     ?= 12-13
CHECKS_THREADS  := 2
CHECKS_TIMEOUT  ?= 900
CHECKS_RUN       = taskset -c $(CHECKS_CPUS) timeout $(CHECKS_TIMEOUT)

# LEVELS
CHECK_BANK_NETLIST ?= build/bank/stq_bank_final.v
CHECK_BANK_DEF     ?= build/bank/stq_bank_final.def
CHECK_BANK_LEF     ?= build/bank/views/stq_bank.lef
CHECK_TOP_RESULTS  ?= build/top/results/ihp-sg13g2/stq_top/base
CHECK_TOP_NETLIST  ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_DEF      ?= $(CHECK_TOP_RESULTS)/6_final.def
CHECK_SRAMS        := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
# The RTL and testbench that the simulations copy
CHECK_RTL          ?= rtl
CHECK_BENCH_DESIGN ?= designs/stq_top.json
CHECK_MACRO_LEFS   := $(foreach sram,$(CHECK_SRAMS),$(call sram_lef,$(sram)))

# SIMULATION MODELS
# The kit's cell and SRAM models, run without their timing blocks.
KIT_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS   := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                -v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(foreach sram,$(CHECK_SRAMS) RM_IHPSG13_1P_core_behavioral_bm_bist,-v $(KIT_MODELS)/sg13g2_sram/verilog/$(sram).v)
SIM_OPTIONS  := --threads $(CHECKS_THREADS) -nospecify --seed 1

# Prints a run's results without the tools' notes, and fails unless the log holds the PASS line given.
define check_result
	grep -v -E "^(\[(INFO|WARNING)|read |generated-by)" $(1) | tail -40 || true
	grep -q "^$(2): PASS" $(1)
endef

.PHONY: check-own check-scan check-scan-bank check-scan-top check-reset check-reset-rtl check-reset-netlist

# Every check runs, one after the other, and any failure fails the whole.
check-own:
	status=0; \
	for target in check-scan check-spares check-reset check-flat check-clocks check-powerup check-probe; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	for target in top-notch top-tm2; do \
	  $(MAKE) $$target TOP_STAGE=6_final || status=1; \
	done; \
	exit $$status

# SCAN SHIFT
# The chains are traced on the netlist for their lengths, then the simulator shifts a pattern through all of
# them. SCAN_EDIT names an edit script from tests/cases that breaks the netlist before the trace.
SCAN_EDIT ?=
SCAN_CLOCK_MIX ?= fail

define scan_check
	rm -rf $(CHECKS_BUILD)/scan_$(1)
	mkdir -p $(CHECKS_BUILD)/scan_$(1)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(CHECK_MACRO_LEFS)" SCAN_NETLISTS="$(2)" SCAN_TOP=$(3) \
	  SCAN_CHAINS=$(4) SCAN_DIR=$(CHECKS_BUILD)/scan_$(1) SCAN_EDIT=$(SCAN_EDIT) SCAN_CLOCK_MIX=$(SCAN_CLOCK_MIX) \
	  $(CHECKS_RUN) $(PNR_EXE) -exit -no_splash -threads $(CHECKS_THREADS) scripts/scan_shift.tcl \
	  > $(CHECKS_BUILD)/scan_$(1)/trace.log 2>&1 || true
	$(call check_result,$(CHECKS_BUILD)/scan_$(1)/trace.log,scan trace)
	cd $(CHECKS_BUILD)/scan_$(1) && $(CHECKS_RUN) $(SIM_EXE) sim $(SIM_OPTIONS) $(5) +incdir+. \
	  $(CURDIR)/scripts/scan_shift_tb.sv $(if $(SCAN_EDIT),edited.v,$(foreach file,$(2),$(CURDIR)/$(file))) $(SIM_MODELS) \
	  --top scan_shift_tb > sim.log 2>&1 || true
	$(call check_result,$(CHECKS_BUILD)/scan_$(1)/sim.log,scan shift)
endef

check-scan: check-scan-bank check-scan-top

check-scan-bank:
	$(call scan_check,bank,$(CHECK_BANK_NETLIST),stq_bank,4,)

check-scan-top:
	$(call scan_check,top,$(CHECK_BANK_NETLIST) $(CHECK_TOP_NETLIST),stq_top,5,-DSCAN_TOP)

# SPARE CELLS
# Spare modules of a layout by kind, their tie-offs and open outputs, and the distance from each control register
# to its nearest module, against the level's spare plan. SPARE_EDIT names an edit script from tests/cases that
# breaks the layout before the check.
SPARE_EDIT ?=
SPARE_USED ?=
CHECK_TOP_LEFS = $(CHECK_MACRO_LEFS) $(CHECK_BANK_LEF)

define spare_check
	mkdir -p $(CHECKS_BUILD)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(4)" SPARE_DEF=$(2) SPARE_PLAN=$(3) SPARE_EDIT=$(SPARE_EDIT) SPARE_USED=$(SPARE_USED) \
	  $(CHECKS_RUN) $(PNR_EXE) -exit -no_splash -threads 1 scripts/spare_check.tcl > $(CHECKS_BUILD)/spares_$(1).log 2>&1 || true
	$(call check_result,$(CHECKS_BUILD)/spares_$(1).log,spare check)
endef

.PHONY: check-spares check-spares-bank check-spares-top
check-spares: check-spares-bank check-spares-top

check-spares-bank:
	$(call spare_check,bank,$(CHECK_BANK_DEF),flow/stq_bank/spare_plan.tcl,$(CHECK_MACRO_LEFS))

check-spares-top:
	$(call spare_check,top,$(CHECK_TOP_DEF),flow/stq_top/spare_plan.tcl,$(CHECK_TOP_LEFS))

# SPARE PICTURES
# Each level's final layout with its spare modules highlighted, for the plan: the bank whole, the top whole and
# its corner region. The highlights need the viewer's window, which stays hidden, so a run counts only when its
# log has the script's line.
SPARE_PICTURE = QT_QPA_PLATFORM=offscreen SPARE_IMAGE_WIDTH=1400 $(CHECKS_RUN) $(VIEW_EXE) -gui -no_init -no_splash \
                -threads 1 flow/spares/picture.tcl

.PHONY: spare-pictures
spare-pictures:
	mkdir -p $(CHECKS_BUILD)
	for picture in bank:$(CHECK_BANK_DEF): top:$(CHECK_TOP_DEF): top_corner:$(CHECK_TOP_DEF):main; do \
	  set -- $$(echo $$picture | tr : ' '); \
	  lefs="$(TECH_LEF) $(CELL_LEF) $(CHECK_MACRO_LEFS)"; [ $$1 = bank ] || lefs="$$lefs $(CHECK_BANK_LEF)"; \
	  SPARE_LEFS="$$lefs" SPARE_DEF=$$2 SPARE_AREA=$$3 SPARE_IMAGE=doc/images/stq_$${1}_spares.png $(SPARE_PICTURE) \
	    > $(CHECKS_BUILD)/spare_picture_$$1.log 2>&1; \
	  grep "^spare picture" $(CHECKS_BUILD)/spare_picture_$$1.log || { tail -5 $(CHECKS_BUILD)/spare_picture_$$1.log; exit 1; }; \
	done

# FOUR-STATE RESET
# The top from unknown state with both resets at their minimum lengths, on a copy of the RTL and on the routed
# netlists. RESET_PATCH names a patch from tests/cases that the RTL copy takes first.
RESET_PATCH ?=
TOP_RTL_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/stq_top.json"))["files"]))')

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	rm -rf $(CHECKS_BUILD)/reset_rtl
	mkdir -p $(CHECKS_BUILD)/reset_rtl
	cp -r $(CHECK_RTL) $(CHECKS_BUILD)/reset_rtl/rtl
	$(if $(RESET_PATCH),patch -d $(CHECKS_BUILD)/reset_rtl -p1 < $(RESET_PATCH))
	cd $(CHECKS_BUILD)/reset_rtl && $(CHECKS_RUN) $(SIM_EXE) sim $(SIM_OPTIONS) $(CURDIR)/scripts/reset_xcheck_tb.sv \
	  $(TOP_RTL_FILES) $(SIM_MODELS) --top reset_xcheck_tb > sim.log 2>&1 || true
	$(call check_result,$(CHECKS_BUILD)/reset_rtl/sim.log,reset check)

check-reset-netlist:
	rm -rf $(CHECKS_BUILD)/reset_netlist
	mkdir -p $(CHECKS_BUILD)/reset_netlist
	ls $(CHECK_BANK_NETLIST) $(CHECK_TOP_NETLIST)
	cd $(CHECKS_BUILD)/reset_netlist && $(CHECKS_RUN) $(SIM_EXE) sim $(SIM_OPTIONS) $(CURDIR)/scripts/reset_xcheck_tb.sv \
	  $(CURDIR)/$(CHECK_TOP_NETLIST) $(CURDIR)/$(CHECK_BANK_NETLIST) $(SIM_MODELS) --top reset_xcheck_tb > sim.log 2>&1 || true
	$(call check_result,$(CHECKS_BUILD)/reset_netlist/sim.log,reset check)

# FLAT TIMING
# Both levels' routed netlists, linked with their hierarchy, with each level's own extracted parasitics and the
# top's constraints, in each mode. FLAT_LEVEL=bank times the bank alone with its own constraints. FLAT_EDIT names
# an edit script from tests/cases that changes the inputs before they are read.
FLAT_LEVEL ?= top
FLAT_EDIT  ?=
CHECK_SLOW_LIBS := $(CELL_LIB_SLOW) $(foreach sram,$(CHECK_SRAMS),$(call sram_lib,$(sram),$(SRAM_SLOW)))
CHECK_FAST_LIBS := $(CELL_LIB_FAST) $(foreach sram,$(CHECK_SRAMS),$(call sram_lib,$(sram),$(SRAM_FAST)))
CHECK_TYP_LIBS  := $(CELL_LIB_TYP) $(foreach sram,$(CHECK_SRAMS),$(call sram_lib,$(sram),$(SRAM_TYP)))
# The parasitics are those that each level's sign-off run extracted at its slow and fast corners, so the checks
# run after sign-off. Where it has not run yet, the flow's own extraction (6_final.spef, with 6_final.v as the
# netlist) can be named for both corners.
CHECK_BANK_SIGNOFF   ?= build/signoff/stq_bank
CHECK_TOP_SIGNOFF    ?= build/signoff/stq_top
CHECK_BANK_SPEF_SLOW ?= $(CHECK_BANK_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CHECK_BANK_SPEF_FAST ?= $(CHECK_BANK_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
CHECK_TOP_SPEF_SLOW  ?= $(CHECK_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
CHECK_TOP_SPEF_FAST  ?= $(CHECK_TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
CHECK_BANK_SPEF_TYP  ?= $(CHECK_BANK_SIGNOFF)/parasitics/typ_1p20V_25C.spef
CHECK_TOP_SPEF_TYP   ?= $(CHECK_TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef

FLAT_SETTINGS = FLAT_LEVEL=$(FLAT_LEVEL) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(CHECK_MACRO_LEFS)" \
  SLOW_LIBS="$(CHECK_SLOW_LIBS)" FAST_LIBS="$(CHECK_FAST_LIBS)" TYP_LIBS="$(CHECK_TYP_LIBS)" \
  FLAT_BANK_NETLIST=$(CHECK_BANK_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  FLAT_BANK_SPEF_SLOW=$(CHECK_BANK_SPEF_SLOW) FLAT_BANK_SPEF_FAST=$(CHECK_BANK_SPEF_FAST) \
  FLAT_TOP_SPEF_SLOW=$(CHECK_TOP_SPEF_SLOW) FLAT_TOP_SPEF_FAST=$(CHECK_TOP_SPEF_FAST) \
  FLAT_BANK_SPEF_TYP=$(CHECK_BANK_SPEF_TYP) FLAT_TOP_SPEF_TYP=$(CHECK_TOP_SPEF_TYP) \
  FLAT_SDC=constraints/stq_$(FLAT_LEVEL).sdc FLAT_EDIT=$(FLAT_EDIT)


.PHONY: check-flat
check-flat:
	rm -rf $(CHECKS_BUILD)/flat_$(FLAT_LEVEL)
	mkdir -p $(CHECKS_BUILD)/flat_$(FLAT_LEVEL)
	for mode in func shift; do \
	  $(FLAT_SETTINGS) FLAT_MODE=$$mode $(CHECKS_RUN) $(PNR_EXE) -exit -no_splash -threads $(CHECKS_THREADS) \
	    scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_$(FLAT_LEVEL)/$$mode.log 2>&1; \
	  grep -E "^(FAIL|mode|  |bus|parasitics|flat)" $(CHECKS_BUILD)/flat_$(FLAT_LEVEL)/$$mode.log || true; \
	done; \
	grep -q "^flat timing: PASS" $(CHECKS_BUILD)/flat_$(FLAT_LEVEL)/func.log && \
	  grep -q "^flat timing: PASS" $(CHECKS_BUILD)/flat_$(FLAT_LEVEL)/shift.log

# CLOCKS AND UTILIZATION
# Utilization of the bank and of the top's corner region from their final DEF, then the skew and insertion
# delay at the registers on both ends of every bus, flat, in functional mode. UTIL_EDIT and CLOCK_EDIT name
# edit scripts from tests/cases that change the layout or the timed design before they are measured.
UTIL_EDIT  ?=
CLOCK_EDIT ?=

.PHONY: check-clocks
check-clocks:
	rm -rf $(CHECKS_BUILD)/clocks_$(FLAT_LEVEL)
	mkdir -p $(CHECKS_BUILD)/clocks_$(FLAT_LEVEL)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(CHECK_MACRO_LEFS)" UTIL_LEVEL=bank UTIL_DEF=$(CHECK_BANK_DEF) \
	  UTIL_EDIT=$(UTIL_EDIT) $(CHECKS_RUN) $(PNR_EXE) -exit -no_splash -threads $(CHECKS_THREADS) scripts/utilization.tcl \
	  > $(CHECKS_BUILD)/clocks_$(FLAT_LEVEL)/utilization_bank.log 2>&1 || true
	$(if $(filter top,$(FLAT_LEVEL)),TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(CHECK_MACRO_LEFS) $(CHECK_BANK_LEF)" \
	  UTIL_LEVEL=top UTIL_DEF=$(CHECK_TOP_DEF) UTIL_EDIT=$(UTIL_EDIT) $(CHECKS_RUN) $(PNR_EXE) -exit -no_splash \
	  -threads $(CHECKS_THREADS) scripts/utilization.tcl > $(CHECKS_BUILD)/clocks_$(FLAT_LEVEL)/utilization_top.log 2>&1 || true)
	$(FLAT_SETTINGS) FLAT_MODE=func CLOCK_EDIT=$(CLOCK_EDIT) $(CHECKS_RUN) $(PNR_EXE) -exit -no_splash \
	  -threads $(CHECKS_THREADS) scripts/clock_report.tcl > $(CHECKS_BUILD)/clocks_$(FLAT_LEVEL)/clocks.log 2>&1 || true
	$(call check_result,$(CHECKS_BUILD)/clocks_$(FLAT_LEVEL)/utilization_bank.log,utilization)
	$(if $(filter top,$(FLAT_LEVEL)),$(call check_result,$(CHECKS_BUILD)/clocks_$(FLAT_LEVEL)/utilization_top.log,utilization))
	$(call check_result,$(CHECKS_BUILD)/clocks_$(FLAT_LEVEL)/clocks.log,clock report)

# BANK AREA
# The bank's cell area by unit and by kind, with the room left below 54% utilization. AREA_DEF names another
# layout, such as build/bank/stq_bank_placed.def. AREA_NETLIST names a synthesized netlist to report instead, with
# the outline and rows of AREA_DEF.
AREA_DEF     ?= $(CHECK_BANK_DEF)
AREA_NETLIST ?=
AREA_LOG     ?= $(CHECKS_BUILD)/bank_area_$(basename $(notdir $(or $(AREA_NETLIST),$(AREA_DEF)))).log

.PHONY: bank-area
bank-area:
	mkdir -p $(CHECKS_BUILD)
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(CHECK_MACRO_LEFS)" AREA_DEF=$(AREA_DEF) \
	  AREA_NETLIST=$(AREA_NETLIST) $(CHECKS_RUN) $(PNR_EXE) -exit -no_splash -threads $(CHECKS_THREADS) \
	  scripts/bank_area.tcl > $(AREA_LOG) 2>&1 || true
	grep -v -E "^(\[(INFO|WARNING)|read |generated-by)" $(AREA_LOG) || true
	grep -q "^bank area: PASS" $(AREA_LOG)

# CLOCK FIGURES
# Insertion delay, skew over all registers and at the port registers, and the latency at and inside each bank's
# clock pin, for each level at the three corners of sign-off, on its parasitics.
.PHONY: clock-figures
clock-figures:
	rm -rf $(CHECKS_BUILD)/clock_figures
	mkdir -p $(CHECKS_BUILD)/clock_figures
	for level in bank top; do \
	  $(FLAT_SETTINGS) FLAT_LEVEL=$$level FLAT_SDC=constraints/stq_$$level.sdc FLAT_MODE=func FLAT_CORNERS="slow typ fast" CLOCK_EDIT=$(CLOCK_EDIT) \
	    $(CHECKS_RUN) $(PNR_EXE) -exit -no_splash -threads $(CHECKS_THREADS) scripts/clock_report.tcl \
	    > $(CHECKS_BUILD)/clock_figures/$$level.log 2>&1; \
	done; \
	grep -h -E "^(FAIL|clock figures)" $(CHECKS_BUILD)/clock_figures/bank.log $(CHECKS_BUILD)/clock_figures/top.log; \
	grep -q "^clock report: PASS" $(CHECKS_BUILD)/clock_figures/bank.log && \
	  grep -q "^clock report: PASS" $(CHECKS_BUILD)/clock_figures/top.log

# PORT BUDGETS
# The budget tables of both levels from their sign-off runs' timing reports, for the plan. The run names go into
# the tables' captions.
BUDGET_BANK_RUN ?= r22
BUDGET_TOP_RUN  ?= r22
.PHONY: port-budgets
port-budgets:
	mkdir -p $(CHECKS_BUILD)
	$(PYTHON_EXE) scripts/port_budget_table.py $(CHECK_BANK_SIGNOFF) bank --run $(BUDGET_BANK_RUN) \
	  > $(CHECKS_BUILD)/port_budgets_bank.rst
	$(PYTHON_EXE) scripts/port_budget_table.py $(CHECK_TOP_SIGNOFF) top --run $(BUDGET_TOP_RUN) \
	  > $(CHECKS_BUILD)/port_budgets_top.rst
	cat $(CHECKS_BUILD)/port_budgets_bank.rst $(CHECKS_BUILD)/port_budgets_top.rst

# INTEGRATION FIGURES
# Routed layers and repeaters of every bus, the feedthroughs inside the bank, the TopMetal2 straps nearest the
# edges of the L and the supply metal beyond the outline, for the plan and the integration notes.
CHECK_BANK_ODB ?= $(BANK_RESULTS)/6_final.odb
CHECK_TOP_ODB  ?= $(CHECK_TOP_RESULTS)/6_final.odb
.PHONY: integration-figures
integration-figures:
	mkdir -p $(CHECKS_BUILD)/integration
	for level in bank:$(CHECK_BANK_ODB) top:$(CHECK_TOP_ODB); do \
	  FIGURES_LEVEL=$${level%%:*} FIGURES_ODB=$${level#*:} DIE_AREA="$(TOP_OUTLINE)" \
	    $(CHECKS_RUN) $(PNR_EXE) -exit -no_splash -threads $(CHECKS_THREADS) scripts/integration_figures.tcl \
	    > $(CHECKS_BUILD)/integration/$${level%%:*}.log 2>&1; \
	done; \
	grep -h -E "^(FAIL|bus|feedthrough|topmetal2|supply)" $(CHECKS_BUILD)/integration/bank.log $(CHECKS_BUILD)/integration/top.log; \
	grep -q "^integration figures: PASS" $(CHECKS_BUILD)/integration/bank.log && \
	  grep -q "^integration figures: PASS" $(CHECKS_BUILD)/integration/top.log

# POWER-UP STATE
# The testbench's workload from several start states of the design, on a copy of the RTL, with every port of
# stq_top traced at each clk edge, in two simulators. In the four-state simulator, start x is its usual run, 0
# and 1 start every register and memory of stq_top at that value, and random:N at values drawn from N, while the
# testbench keeps its seed. Verilator starts every variable at zero, at one, or at values drawn from the
# testbench's seed. Within each simulator and bench seed every trace must equal the first from the end of reset
# on. POWERUP_PATCH names a patch from tests/cases/powerup that the copy takes first.
POWERUP_PATCH      ?=
POWERUP_SEEDS      ?= 1 2 3
POWERUP_STARTS     ?= x 0 1 random:1 random:2 random:3 random:4 random:5 random:6
POWERUP_VL_STARTS  := zeros ones random
POWERUP_MIN_CYCLES := 2400
POWERUP_BUILD      := $(CHECKS_BUILD)/powerup
POWERUP_CASE       := $(CURDIR)/tests/cases/powerup
POWERUP_BENCH       = $(foreach file,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(CHECK_BENCH_DESIGN)"))["bench"]["files"]))'),$(CURDIR)/$(file))
POWERUP_OPTIONS    := --threads 1 -nospecify --timescale 1ns/1ps -DFUNCTIONAL --top stq_tb
POWERUP_PERIOD     := 7.518
POWERUP_PLUSARGS   := +test=workload +period_ns=$(POWERUP_PERIOD)
VL_MODELS          := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                      $(foreach sram,$(CHECK_SRAMS) RM_IHPSG13_1P_core_behavioral_bm_bist,$(KIT_MODELS)/sg13g2_sram/verilog/$(sram).v)

.PHONY: check-powerup
check-powerup:
	rm -rf $(POWERUP_BUILD)
	mkdir -p $(POWERUP_BUILD)/sim $(POWERUP_BUILD)/verilator
	cp -r $(CHECK_RTL) $(POWERUP_BUILD)/rtl
	$(if $(POWERUP_PATCH),patch -d $(POWERUP_BUILD) -p1 < $(POWERUP_PATCH))
	cd $(POWERUP_BUILD) && for seed in $(POWERUP_SEEDS); do \
	  for start in $(POWERUP_STARTS); do echo "$$seed $$start"; done; \
	done | $(CHECKS_RUN) xargs -P $(CHECKS_THREADS) -L 1 sh -c \
	  'name=sim/seed$$0.$$(echo $$1 | tr -d :); \
	   if [ $$1 = x ]; then part=""; else part="--two-state=$$1 --two-state-module stq_top"; fi; \
	   $(SIM_EXE) sim $(POWERUP_OPTIONS) --seed $$0 $$part $(TOP_RTL_FILES) $(SIM_MODELS) $(POWERUP_BENCH) \
	     $(POWERUP_CASE)/ports.sv $(POWERUP_CASE)/reset_edge.sv $(POWERUP_PLUSARGS) +powerup_trace=$$name.trace \
	     > $$name.log 2>&1 || true'
	cd $(POWERUP_BUILD) && $(CHECKS_RUN) verilator --binary --timing -Wno-fatal --top-module stq_tb --timescale 1ns/1ps \
	  -DFUNCTIONAL --x-initial unique -j $(CHECKS_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --Mdir verilator/obj -o stq_tb $(TOP_RTL_FILES) $(VL_MODELS) $(POWERUP_BENCH) $(POWERUP_CASE)/ports.sv \
	  $(POWERUP_CASE)/reset_edge.sv > verilator/build.log 2>&1 || (tail -20 verilator/build.log; exit 1)
	cd $(POWERUP_BUILD) && for seed in $(POWERUP_SEEDS); do \
	  for start in $(POWERUP_VL_STARTS); do echo "$$seed $$start"; done; \
	done | $(CHECKS_RUN) xargs -P $(CHECKS_THREADS) -L 1 sh -c \
	  'name=verilator/seed$$0.$$1; \
	   case $$1 in zeros) mode=0;; ones) mode=1;; *) mode=2;; esac; \
	   verilator/obj/stq_tb +verilator+seed+$$0 +verilator+rand+reset+$$mode $(POWERUP_PLUSARGS) \
	     +powerup_trace=$$name.trace > $$name.log 2>&1 || true'
	$(PYTHON_EXE) tests/cases/powerup/check.py $(POWERUP_BUILD)/sim --seeds "$(POWERUP_SEEDS)" \
	  --starts "$(POWERUP_STARTS)" --min-cycles $(POWERUP_MIN_CYCLES) > $(POWERUP_BUILD)/check_sim.log; \
	  $(PYTHON_EXE) tests/cases/powerup/check.py $(POWERUP_BUILD)/verilator --seeds "$(POWERUP_SEEDS)" \
	  --starts "$(POWERUP_VL_STARTS)" --min-cycles $(POWERUP_MIN_CYCLES) > $(POWERUP_BUILD)/check_verilator.log; \
	  cat $(POWERUP_BUILD)/check_sim.log $(POWERUP_BUILD)/check_verilator.log
	grep -q "^power-up check: PASS" $(POWERUP_BUILD)/check_sim.log
	grep -q "^power-up check: PASS" $(POWERUP_BUILD)/check_verilator.log

# LOAD LATENCY DURING A WALK
# Directed traces send load probes to a bank while its drain walk, its sweep walk or its clear engine runs,
# one trace for each kind and bank, on the testbench built with a monitor that times every load at the ports of
# stq_top and sorts it by the walks in its bank. The testbench is built by Verilator, as the sign-off bench is,
# from a copy of the RTL. A sweep trace runs with a fail sent after PROBE_FAIL_AFTER requests that follow its
# close. Every load must take exactly 8 cycles, and each trace must give loads that meet its walk in their bank
# while the walk or the clear reaches an SRAM. PROBE_PATCH names a patch that the copy takes first, and
# PROBE_CASES a folder of tests/cases with other traces.
PROBE_PATCH      ?=
PROBE_CASES      ?= probe_walks
PROBE_KINDS      ?= drain sweep clear
PROBE_BANKS      ?= 0 1 2 3
PROBE_FAIL_AFTER ?= 60
PROBE_BUILD      := $(CHECKS_BUILD)/probe_walks
PROBE_BENCH       = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(CHECK_BENCH_DESIGN)"))["bench"]["files"]))')
PROBE_PERIOD     := 7.518

.PHONY: check-probe
check-probe:
	rm -rf $(PROBE_BUILD)
	mkdir -p $(PROBE_BUILD)
	cp -r $(CHECK_RTL) $(PROBE_BUILD)/rtl
	$(if $(PROBE_PATCH),patch -d $(PROBE_BUILD) -p1 < $(PROBE_PATCH))
	$(CHECKS_RUN) verilator --binary --timing -Wno-fatal --top-module stq_tb --timescale 1ns/1ps -DFUNCTIONAL \
	  -j $(CHECKS_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(PROBE_BUILD)/obj -o stq_tb \
	  $(addprefix $(PROBE_BUILD)/,$(TOP_RTL_FILES)) $(VL_MODELS) $(PROBE_BENCH) tests/cases/probe_walks/monitor.sv \
	  tests/cases/probe_walks/director.sv \
	  > $(PROBE_BUILD)/build.log 2>&1 || (tail -20 $(PROBE_BUILD)/build.log; exit 1)
	for kind in $(PROBE_KINDS); do for bank in $(PROBE_BANKS); do echo $${kind}_bank$$bank; done; done \
	  | $(CHECKS_RUN) xargs -P $(CHECKS_THREADS) -I CASE sh -c \
	  'case CASE in sweep*) fail=+probe_fail_after=$(PROBE_FAIL_AFTER);; esac; \
	   $(PROBE_BUILD)/obj/stq_tb +test=traces +trace=$(PROBE_CASES)/CASE.txt $$fail +period_ns=$(PROBE_PERIOD) \
	     > $(PROBE_BUILD)/CASE.log 2>&1 || true'
	$(PYTHON_EXE) tests/cases/probe_walks/check.py $(PROBE_BUILD) --kinds "$(PROBE_KINDS)" --banks "$(PROBE_BANKS)" \
	  | tee $(PROBE_BUILD)/check.log
	grep -q "^probe latency check: PASS" $(PROBE_BUILD)/check.log

# STORE MIX
# The store mix traces of tests/cases/store_mix at every mix on several seeds, generated into the build folder and
# replayed by the traces run of the testbench built with the case's director and monitor. The testbench is built
# by Verilator, as the sign-off bench is, from a copy of the RTL. Each run must take at least 99.9% of its offered
# requests, drain at 2.0 cycles per line or less, answer every load in 8 cycles and pass. MIX_PATCH names a patch
# that the copy takes first. The traces run reads its trace below tests/cases, so the path is given from there.
MIX_PATCH   ?=
MIX_MIXES   ?= 40 60 80 100
MIX_SEEDS   ?= 1 2 3 4
MIX_CPUS    ?= 0-3
MIX_JOBS    ?= 4
MIX_TIMEOUT ?= 600
MIX_BUILD   ?= $(CHECKS_BUILD)/store_mix
MIX_RUN      = taskset -c $(MIX_CPUS) timeout $(MIX_TIMEOUT)
MIX_BENCH    = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(CHECK_BENCH_DESIGN)"))["bench"]["files"]))')
MIX_PERIOD  := 7.518
MIX_TRACES   = $(shell realpath -s -m --relative-to=tests/cases $(MIX_BUILD)/traces)

.PHONY: check-mix
check-mix:
	rm -rf $(MIX_BUILD)
	mkdir -p $(MIX_BUILD)/traces
	cp -r $(CHECK_RTL) $(MIX_BUILD)/rtl
	$(if $(MIX_PATCH),patch -d $(MIX_BUILD) -p1 < $(MIX_PATCH))
	for seed in $(MIX_SEEDS); do \
	  $(PYTHON_EXE) tests/cases/store_mix/generate.py --seed $$seed $(MIX_BUILD)/traces --mix $(MIX_MIXES) || exit 1; \
	done
	$(MIX_RUN) verilator --binary --timing -Wno-fatal --top-module stq_tb --timescale 1ns/1ps -DFUNCTIONAL \
	  -j $(MIX_JOBS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(MIX_BUILD)/obj -o stq_tb \
	  $(addprefix $(MIX_BUILD)/,$(TOP_RTL_FILES)) $(VL_MODELS) $(MIX_BENCH) tests/cases/store_mix/director.sv \
	  tests/cases/store_mix/monitor.sv > $(MIX_BUILD)/build.log 2>&1 || (tail -20 $(MIX_BUILD)/build.log; exit 1)
	for seed in $(MIX_SEEDS); do for mix in $(MIX_MIXES); do echo $$mix $$seed; done; done \
	  | $(MIX_RUN) xargs -P $(MIX_JOBS) -L 1 sh -c \
	  '$(MIX_BUILD)/obj/stq_tb +test=traces +trace=$(MIX_TRACES)/mix$$0_seed$$1.txt +steady_partners +store_mix=$$0 \
	     +period_ns=$(MIX_PERIOD) > $(MIX_BUILD)/mix$$0_seed$$1.log 2>&1 || true'
	$(PYTHON_EXE) tests/cases/store_mix/check.py $(MIX_BUILD) --mixes "$(MIX_MIXES)" --seeds "$(MIX_SEEDS)" \
	  | tee $(MIX_BUILD)/check.log
	grep -q "^store mix check: PASS" $(MIX_BUILD)/check.log

# REQUEST RATE
# The testbench of tests/cases/request_rate offers a request in every cycle at each store mix and measures the
# request rate, the drain and the load latency on RATE_SEEDS seeds in one run per mix. It is built by Verilator
# from a copy of the RTL, which RATE_PATCH patches first. RATE_ARGS adds plusargs to every run, such as
# +same_lines for the workload that rewrites the same lines in every interval. A run fails unless its last line is
# BENCH PASS. The runs raise the simulator's error limit, so that a run prints every miss of every seed before it
# fails. Only the copy, the build and the logs are removed before a check, so RATE_BUILD may hold other runs.
RATE_PATCH   ?=
RATE_ARGS    ?=
RATE_MIXES   ?= 40 60 80 100
RATE_SEEDS   ?= 16
RATE_CPUS    ?= 0-3
RATE_JOBS    ?= 4
RATE_TIMEOUT ?= 900
RATE_BUILD   ?= $(CHECKS_BUILD)/request_rate
RATE_RUN      = taskset -c $(RATE_CPUS) timeout $(RATE_TIMEOUT)
RATE_BENCH   := $(addprefix tests/cases/request_rate/,stq_rate_pkg.sv stq_rate_core.sv stq_rate_checker.sv \
                  stq_rate_axi_slave.sv stq_rate_ahb_reader.sv stq_rate_tb.sv)
RATE_PERIOD  := 7.518

.PHONY: check-rate
check-rate:
	rm -rf $(RATE_BUILD)/rtl $(RATE_BUILD)/obj $(RATE_BUILD)/build.log $(RATE_BUILD)/mix*.log
	mkdir -p $(RATE_BUILD)
	cp -r $(CHECK_RTL) $(RATE_BUILD)/rtl
	$(if $(RATE_PATCH),patch -d $(RATE_BUILD) -p1 < $(RATE_PATCH))
	$(RATE_RUN) verilator --binary --timing -Wno-fatal --top-module stq_rate_tb --timescale 1ns/1ps -DFUNCTIONAL \
	  -j $(RATE_JOBS) --Mdir $(RATE_BUILD)/obj -o stq_rate_tb \
	  $(addprefix $(RATE_BUILD)/,$(TOP_RTL_FILES)) $(VL_MODELS) $(RATE_BENCH) \
	  > $(RATE_BUILD)/build.log 2>&1 || (tail -20 $(RATE_BUILD)/build.log; exit 1)
	for mix in $(RATE_MIXES); do echo $$mix; done | $(RATE_RUN) xargs -P $(RATE_JOBS) -I MIX sh -c \
	  '$(RATE_BUILD)/obj/stq_rate_tb +mix=MIX +seeds=$(RATE_SEEDS) $(RATE_ARGS) +verilator+error+limit+1000 \
	     +period_ns=$(RATE_PERIOD) > $(RATE_BUILD)/mixMIX.log 2>&1 || true'
	status=0; \
	for mix in $(RATE_MIXES); do \
	  log=$(RATE_BUILD)/mix$$mix.log; \
	  grep -h -E "^request rate|%Error" $$log; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] || grep -q "%Error" $$log; then \
	    echo "request rate, $$mix% stores: FAIL"; status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "request rate check: PASS"; else echo "request rate check: FAIL"; fi; \
	exit $$status
