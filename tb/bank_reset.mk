# Bank reset bench

BANK_RESET := build/bank-reset
BANK_RESET_TEST ?= reset_mid_lookup
BANK_RESET_PERIOD := 1.176
BANK_RESET_SAYS := rs_valid high after the reset
BANK_RESET_PATCH ?= tests/faults/lookup_reset_lost.patch

# Sources, as the sign-off builds the bank's extra benches
BANK_RESET_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bpu_bank.json"))["files"]))')
BANK_RESET_MACROS := views/sim/fakeram_256x64.v views/sim/fakeram7_128x64.v views/sim/fakeram_256x128.v
BANK_RESET_GATE_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Build the bench (folder, RTL sources)
bank_reset_build = mkdir -p $(1) && test -n "$(strip $(2))" && test -f $(BANK_RESET_GATE_MODEL) \
	|| { echo "bank-reset: no RTL or no clock gate model"; exit 1; }; \
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module bpu_bank_reset_tb -j 4 \
	--Mdir $(1)/obj $(2) $(BANK_RESET_MACROS) $(BANK_RESET_GATE_MODEL) tb/bpu_bank_reset_tb.sv \
	> $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "bank-reset: build of $(1) failed"; exit 1; }

# Run the bench into a log (folder). The simulator's own closing report begins with '- '.
bank_reset_run = $(1)/obj/Vbpu_bank_reset_tb +test=$(BANK_RESET_TEST) +period_ns=$(BANK_RESET_PERIOD) 2>&1 \
	| tee $(1)/$(BANK_RESET_TEST).log

.PHONY: bank-reset-bench bank-reset-case

bank-reset-bench:
	@$(call bank_reset_build,$(BANK_RESET),$(BANK_RESET_RTL))
	$(call bank_reset_run,$(BANK_RESET))
	@log=$(BANK_RESET)/$(BANK_RESET_TEST).log; test "$$(grep -v '^- ' $$log | tail -1)" = 'BENCH PASS' \
		&& ! grep -qE '^BENCH FAIL|%Error' $$log || { echo "bank-reset: $(BANK_RESET_TEST) did not pass"; exit 1; }

# Bad case: the reset of the lookup's read stage removed. The bench must stop at its own check
# of rs_valid and at nothing else.
BANK_RESET_CASE := $(BANK_RESET)/case
bank-reset-case:
	rm -rf $(BANK_RESET_CASE) && mkdir -p $(BANK_RESET_CASE)
	cp -r rtl $(BANK_RESET_CASE)/
	patch -s -p1 -d $(BANK_RESET_CASE) < $(BANK_RESET_PATCH)
	@$(call bank_reset_build,$(BANK_RESET_CASE),$(addprefix $(BANK_RESET_CASE)/,$(BANK_RESET_RTL)))
	-$(call bank_reset_run,$(BANK_RESET_CASE))
	@log=$(BANK_RESET_CASE)/$(BANK_RESET_TEST).log; \
	if grep -qx 'BENCH FAIL' $$log && grep -q '%Error' $$log \
		&& grep -q '^ERROR $(BANK_RESET_TEST) cycle [0-9]*: $(BANK_RESET_SAYS)' $$log \
		&& ! grep '^ERROR ' $$log | grep -qv '$(BANK_RESET_SAYS)'; then \
		echo "bank-reset-case: PASS, $$(grep -m1 '^ERROR ' $$log)"; \
	else \
		echo "bank-reset-case: FAIL, the bench did not stop at '$(BANK_RESET_SAYS)' alone"; exit 1; \
	fi
