# THROUGHPUT MEASUREMENT
# The testbench's workload run with the cycle accounting bound in, over several seeds. The accounting reads the
# RTL's own signals by name, so it is built here alone, never into the sign-off bench or a netlist's.
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

THROUGHPUT_BUILD   ?= build/throughput
THROUGHPUT_CPUS    ?= 12-14
THROUGHPUT_JOBS    := 3
THROUGHPUT_TIMEOUT ?= 300
THROUGHPUT_SEEDS   ?= 1 2 3 4 5 6 7 8 9
THROUGHPUT_PERIOD  := 7.518
THROUGHPUT_RUN      = taskset -c $(THROUGHPUT_CPUS)

# Verilator is the simulator of the sign-off bench run. poppy verilate takes the same options, but its seeds
# draw other random numbers, so its seed 1 is not the sign-off workload (see README.rst).
THROUGHPUT_VERILATE ?= verilator

# SOURCES
THROUGHPUT_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
THROUGHPUT_MODELS := $(THROUGHPUT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                     $(THROUGHPUT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     $(foreach sram,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist,$(THROUGHPUT_KIT)/sg13g2_sram/verilog/$(sram).v)
THROUGHPUT_RTL    := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/stq_top.json"))["files"]))')
THROUGHPUT_BENCH  := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/stq_top.json"))["bench"]["files"]))')
THROUGHPUT_FILES  := $(THROUGHPUT_RTL) $(THROUGHPUT_MODELS) $(THROUGHPUT_BENCH) tb/stq_tb_throughput.sv
THROUGHPUT_BIN    := $(THROUGHPUT_BUILD)/obj/stq_tb
THROUGHPUT_LOGS   := $(foreach seed,$(THROUGHPUT_SEEDS),$(THROUGHPUT_BUILD)/workload_seed$(seed).log)

.PHONY: throughput

# BUILD
$(THROUGHPUT_BIN): $(THROUGHPUT_FILES) designs/stq_top.json
	mkdir -p $(THROUGHPUT_BUILD)
	$(THROUGHPUT_RUN) $(THROUGHPUT_VERILATE) --binary --timing -Wno-fatal --top-module stq_tb --timescale 1ns/1ps \
	  -DFUNCTIONAL -j $(THROUGHPUT_JOBS) --Mdir $(THROUGHPUT_BUILD)/obj -o stq_tb $(THROUGHPUT_FILES) \
	  > $(THROUGHPUT_BUILD)/build.log 2>&1 || (tail -20 $(THROUGHPUT_BUILD)/build.log; exit 1)

# RUNS
# Every seed runs, and the summary judges each log, so a failed run fails the goal there.
throughput: $(THROUGHPUT_BIN)
	rm -f $(THROUGHPUT_BUILD)/workload_seed*.log $(THROUGHPUT_BUILD)/summary.txt
	printf '%s\n' $(THROUGHPUT_SEEDS) | $(THROUGHPUT_RUN) xargs -P $(THROUGHPUT_JOBS) -I SEED sh -c \
	  'timeout $(THROUGHPUT_TIMEOUT) $(THROUGHPUT_BIN) +verilator+seed+SEED +test=workload +period_ns=$(THROUGHPUT_PERIOD) \
	  > $(THROUGHPUT_BUILD)/workload_seedSEED.log 2>&1 || true'
	$(PYTHON_EXE) scripts/throughput_summary.py $(THROUGHPUT_LOGS) > $(THROUGHPUT_BUILD)/summary.txt; \
	  status=$$?; cat $(THROUGHPUT_BUILD)/summary.txt; exit $$status
