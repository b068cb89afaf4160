# SRAM clock check

SRAM_CLOCK := build/sram-check
SRAM_CLOCK_NETLIST ?= build/bpu_bank/6_final.v
SRAM_CLOCK_TESTS ?= $(shell python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
SRAM_CLOCK_NETLIST_TESTS ?= workload core_reset fills
SRAM_CLOCK_SEED ?= 1
SRAM_CLOCK_PERIOD := 1.176

# Sources
sram_clock_json = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1))
SRAM_CLOCK_RTL := $(filter-out rtl/droop_sensor.sv,$(call sram_clock_json,design.json,d["files"]))
SRAM_CLOCK_TOP_RTL := $(filter rtl/%,$(call sram_clock_json,designs/bpu_bank.json,d["bench"]["files"])) rtl/bpu_clock_gate.sv
SRAM_CLOCK_BENCH := tb/bpu_tb.sv tb/bpu_sram_clock_check.sv
SRAM_CLOCK_MACROS := views/sim/fakeram_256x64.v views/sim/fakeram7_128x64.v views/sim/fakeram_256x128.v
SRAM_CLOCK_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_CLOCK_GATE_MODEL := $(SRAM_CLOCK_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Build a bench with the check bound in (folder, sources, extra options)
sram_clock_build = mkdir -p $(1) && verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module bpu_tb \
	-j 4 +define+BPU_SRAM_CLOCK_CHECK $(3) --Mdir $(1)/obj views/sim/droop_sensor.v $(2) $(SRAM_CLOCK_MACROS) \
	$(SRAM_CLOCK_BENCH) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "sram-clock: build of $(1) failed"; exit 1; }

# Every run must pass the bench and print the summary of 56 SRAMs without an error
sram_clock_good = test $$status -eq 0 && grep -qx 'BENCH PASS' $$log && ! grep -qE '^BENCH FAIL|%Error' $$log \
	&& grep -qE '^SRAM_CLOCK_TOTAL srams 56 .* errors 0$$' $$log

# A bad case must stop at the check's own error, a clock edge without ce_in, and at nothing else
sram_clock_bad = test $$status -ne 0 && ! grep -qE '^BENCH FAIL|^ERROR ' $$log \
	&& grep -qE '%Error.*SRAM clock bpu_tb\.dut\.u_bank[0-7]\.u_[a-z0-9_]+\.u_ram cycle [0-9]+: 1 rising edges \(0 in the low phase\) with ce_in 0, expected 0' $$log

# Run the bench's tests and judge each (folder, tests, judge, plusargs)
define sram_clock_runs
	@test -n "$(strip $(2))" || { echo "sram-clock: no runs given"; exit 1; }
	@failed=0; for test in $(2); do \
		log=$(1)/$$test.log; start=$$(date +%s%N); \
		$(1)/obj/Vbpu_tb +test=$$test $(4) +period_ns=$(SRAM_CLOCK_PERIOD) > $$log 2>&1; status=$$?; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		summary=$$(grep -m1 '^SRAM_CLOCK_TOTAL' $$log || grep -m1 'SRAM clock' $$log || tail -1 $$log); \
		if $(3); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
		printf 'sram-clock: %-4s %s %s (%d.%d s) %s\n' $$verdict $(1) $$test $$((tenths / 10)) $$((tenths % 10)) \
			"$$summary"; \
	done; exit $$failed
endef

.PHONY: sram-clock-check sram-clock-case sram-clock-rtl sram-clock-netlist sram-clock-rtl-case sram-clock-netlist-case

sram-clock-check: sram-clock-rtl sram-clock-netlist
sram-clock-case: sram-clock-rtl-case sram-clock-netlist-case

# RTL
sram-clock-rtl:
	$(call sram_clock_build,$(SRAM_CLOCK)/rtl,$(SRAM_CLOCK_RTL) $(SRAM_CLOCK_GATE_MODEL))
	$(call sram_clock_runs,$(SRAM_CLOCK)/rtl,$(SRAM_CLOCK_TESTS),$(sram_clock_good))

# Bank netlist in all eight banks, from a random start as at gate level
SRAM_CLOCK_NETLIST_DIR := $(SRAM_CLOCK)/netlist-$(basename $(notdir $(SRAM_CLOCK_NETLIST)))
SRAM_CLOCK_NETLIST_COPY := $(SRAM_CLOCK_NETLIST_DIR)/netlist.v
SRAM_CLOCK_RANDOM := --x-initial unique --x-assign unique
SRAM_CLOCK_RANDOM_RUN := +verilator+rand+reset+2 +verilator+seed+$(SRAM_CLOCK_SEED)

# Take the kit's cell models, but those of views/sim/cells/, which are written from the kit's
# Liberty. The simulator updates the kit's DFFHQN flops at once rather than at the end of the time
# step, so in a loop of flops one of them samples its neighbour's new value.
SRAM_CLOCK_KIT := $(wildcard $(SRAM_CLOCK_CELLS)/asap7sc7p5t_*.v)
SRAM_CLOCK_OWN_CELLS := $(wildcard views/sim/cells/*.v)

$(SRAM_CLOCK)/cells/cells_R.v: $(SRAM_CLOCK_KIT) $(SRAM_CLOCK_OWN_CELLS)
	@mkdir -p $(@D)
	@test -n "$(SRAM_CLOCK_KIT)" && test -n "$(SRAM_CLOCK_OWN_CELLS)" \
		|| { echo "sram-clock: no kit cell models or none in views/sim/cells"; exit 1; }
	awk -v own="$(basename $(notdir $(SRAM_CLOCK_OWN_CELLS)))" \
		'BEGIN { count = split(own, names); for (i = 1; i <= count; i++) replaced[names[i] "_ASAP7_75t_R"] = 0 } \
		/^module / { name = $$2; sub(/\(.*/, "", name); drop = name in replaced; if (drop) replaced[name]++ } \
		!drop { print } /^endmodule/ { drop = 0 } \
		END { for (name in replaced) if (replaced[name] != 1) { print "sram-clock: " name " found " \
			replaced[name] " times in the kit" > "/dev/stderr"; failed = 1 } exit failed }' \
		$(SRAM_CLOCK_KIT) > $@.tmp
	cat $(SRAM_CLOCK_OWN_CELLS) >> $@.tmp && mv $@.tmp $@
	@echo "sram-clock: kit models with $(basename $(notdir $(SRAM_CLOCK_OWN_CELLS))) from views/sim/cells"

# Write the cells again under the names of the other threshold voltages. The kit's Verilog has
# regular-Vt names only, and the cells behave alike.
$(SRAM_CLOCK)/cells/cells_%.v: $(SRAM_CLOCK)/cells/cells_R.v
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# Drop the fill and tap cells, which have no model
$(SRAM_CLOCK_NETLIST_COPY): $(SRAM_CLOCK_NETLIST)
	@mkdir -p $(@D)
	sed -E '/^ *(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$/d' $< > $@

SRAM_CLOCK_MODELS := $(addprefix $(SRAM_CLOCK)/cells/cells_,R.v L.v SL.v)
SRAM_CLOCK_NETLIST_FILES = $(SRAM_CLOCK_TOP_RTL) $(SRAM_CLOCK_MODELS)

sram-clock-netlist: $(SRAM_CLOCK_NETLIST_COPY) $(SRAM_CLOCK_MODELS)
	$(call sram_clock_build,$(SRAM_CLOCK_NETLIST_DIR),$(SRAM_CLOCK_NETLIST_FILES) $<,$(SRAM_CLOCK_RANDOM))
	$(call sram_clock_runs,$(SRAM_CLOCK_NETLIST_DIR),$(SRAM_CLOCK_NETLIST_TESTS),$(sram_clock_good),$(SRAM_CLOCK_RANDOM_RUN))

# Bad case of the RTL: the test enable of each SRAM's clock gate tied high
SRAM_CLOCK_CASE_RTL := $(SRAM_CLOCK)/case-rtl
sram-clock-rtl-case:
	rm -rf $(SRAM_CLOCK_CASE_RTL)/src && mkdir -p $(SRAM_CLOCK_CASE_RTL)/src
	cp -r rtl $(SRAM_CLOCK_CASE_RTL)/src/
	patch -s -p1 -d $(SRAM_CLOCK_CASE_RTL)/src < tests/faults/sram_gate_always_on.patch
	$(call sram_clock_build,$(SRAM_CLOCK_CASE_RTL),$(addprefix $(SRAM_CLOCK_CASE_RTL)/src/,$(SRAM_CLOCK_RTL)) \
		$(SRAM_CLOCK_GATE_MODEL))
	$(call sram_clock_runs,$(SRAM_CLOCK_CASE_RTL),workload,$(sram_clock_bad))

# Bad case of the netlist: the SE pin of each SRAM's clock gate tied high. The gates keep the
# wrapper's instance names, u_bimodal.u_clock_gate.u_cell and so on, in every netlist.
SRAM_CLOCK_CASE_NETLIST := $(SRAM_CLOCK_NETLIST_DIR)-case
sram-clock-netlist-case: $(SRAM_CLOCK_NETLIST_COPY) $(SRAM_CLOCK_MODELS)
	@mkdir -p $(SRAM_CLOCK_CASE_NETLIST)
	awk '/^ *ICGx[0-9A-Za-z]+_ASAP7_75t_[A-Z]+ \\u_(bimodal|table[1-4]|store_[ab])\.u_clock_gate\.u_cell / { inside = 1 } \
		inside && sub(/\.SE\([^()]*\)/, ".SE(1'"'"'b1)") { tied++ } \
		{ print } /\);/ { inside = 0 } END { print tied > "/dev/stderr" }' $< \
		> $(SRAM_CLOCK_CASE_NETLIST)/netlist.v 2> $(SRAM_CLOCK_CASE_NETLIST)/tied.txt
	test "$$(cat $(SRAM_CLOCK_CASE_NETLIST)/tied.txt)" = 7 \
		|| { echo "sram-clock: $$(cat $(SRAM_CLOCK_CASE_NETLIST)/tied.txt) SRAM clock gates tied, expected 7"; exit 1; }
	$(call sram_clock_build,$(SRAM_CLOCK_CASE_NETLIST),$(SRAM_CLOCK_NETLIST_FILES) \
		$(SRAM_CLOCK_CASE_NETLIST)/netlist.v,$(SRAM_CLOCK_RANDOM))
	$(call sram_clock_runs,$(SRAM_CLOCK_CASE_NETLIST),workload,$(sram_clock_bad),$(SRAM_CLOCK_RANDOM_RUN))
