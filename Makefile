# The tools and their stages stand in tools/; this file only names the goals.
include tools/bank.mk
include tools/top.mk
include model/model.mk
include tools/checks.mk
include tools/throughput.mk
include tools/handoff.mk

SIGNOFF_OUT := build/signoff

.PHONY: all ci bench early top-early-synth signoff signoff-bank signoff-top

all: bank-views top-final

# FUNCTION
# Coverage is judged from RTL freeze on.
bench:
	$(SIGNOFF_EXE) run signoff/stq_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/stq_top.bench
	$(SIGNOFF_EXE) run signoff/stq_bank.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/stq_bank.bench

# CONSTRAINTS BEFORE ROUTING
# The bank is judged on its placed DEF, the top on its synthesized netlist with the banks' views.
early: bank-early top-early-synth

top-early-synth: bank-views $(TOP_NETLIST)
	$(SIGNOFF_EXE) run signoff/stq_top.toml --early $(TOP_NETLIST) -j 4 --out $(SIGNOFF_OUT)/stq_top.early

# CONTINUOUS INTEGRATION
ci: bench bank-ci bank-equiv bank-early top-early-synth top-ci

# SIGN-OFF
# Every level is rebuilt to GDS, signed off in its default folder (which the top's levels check and the own
# checks read), and then held to the own checks. Every step runs even when an earlier one fails.
signoff-bank: bank-views
	$(BANK_RUN) $(SIGNOFF_EXE) run signoff/stq_bank.toml -j $(NUM_CORES)

signoff-top: top-final
	$(SIGNOFF_EXE) run signoff/stq_top.toml -j $(NUM_CORES)

signoff:
	status=0; \
	for goal in signoff-bank signoff-top check-own; do \
	  $(MAKE) $$goal || status=1; \
	done; \
	exit $$status
