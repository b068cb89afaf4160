# Metal-only ECO of the top

ECO := build/bpu_eco
ECO_SRC := build/eco/src
ECO_SYNTH := build/eco/synth
ECO_FLOW := flow/eco
ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_DESIGN := eco/design.json

.PHONY: eco-sources synth-eco eco-top gds-eco signoff-eco signoff-eco-900 verify-eco verify-eco-900 clean-eco

# Patched copy of the RTL, the testbench, the model and the test cases
ECO_SOURCE_FILES := $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*.hex) $(ECO_PATCHES)
ECO_SOURCES_KEY := $(call content_key,$(ECO_SOURCE_FILES),eco-sources)
ECO_SOURCES := $(STAMPS)/eco-sources-$(ECO_SOURCES_KEY)
eco-sources: $(ECO_SOURCES)
$(ECO_SOURCES):
	@rm -f $(STAMPS)/eco-sources-*
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests $(STAMPS)
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 -d $(ECO_SRC) --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched top, the reference of the ECO's equivalence. Every RTL change is in
# eco/rtl.patch, so a change of the tests alone does not redo it.
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
SYNTH_ECO_WORDS := top=bpu out=$(ECO_SYNTH) sdc=constraints/bpu_func.sdc reset=rst_n$(,)axi_rst_n \
	blackbox=bpu_bank$(,)droop_sensor files=$(ECO_SYNTH)/files.f
SYNTH_ECO_KEY := $(call content_key,$(TOP_RTL) eco/rtl.patch $(TOP_SDC_FILES) tools/synth.tcl,$(SYNTH_ECO_WORDS))
SYNTH_ECO := $(STAMPS)/synth-eco-$(SYNTH_ECO_KEY)
synth-eco: $(SYNTH_ECO)
$(SYNTH_ECO): | $(ECO_SOURCES)
	@rm -f $(STAMPS)/synth-eco-*
	@mkdir -p $(ECO_SYNTH) $(ECO)/logs $(STAMPS)
	printf '%s\n' $(ECO_TOP_RTL) > $(ECO_SYNTH)/files.f
	$(call logged,$(SYNTHESIS) $(SYNTH_ECO_WORDS),$(ECO)/logs/synth.log)
	touch $@

# Highest metal that the ECO may change
ECO_TOP_LEVEL := $(shell sed -n 's/^set eco_top_level //p' $(ECO_FLOW)/settings.tcl)

# Nets of the functions that the ECO taps, found in the start's netlist
ECO_START := $(TOP)/8_final.odb
ECO_LIBERTY := $(foreach flavor,RVT LVT SLVT,"$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*")

# Spare cells joined, clock pins moved and the changed nets routed on the lower metals, from the
# routed top of the release 1.4 flow
ECO_LAYOUT_KEY := $(call content_key,$(TOP_COMMON) $(BANK_FLOW)/spares.tcl scripts/eco_query.py scripts/eco_wires.py \
	$(addprefix $(ECO_FLOW)/,settings.tcl eco.tcl picture.tcl),$(FINAL_TOP_KEY))
ECO_LAYOUT := $(STAMPS)/eco-top-$(ECO_LAYOUT_KEY)
eco-top: $(ECO_LAYOUT)
$(ECO_LAYOUT): $(FINAL_TOP)
	@rm -f $(STAMPS)/eco-top-*
	@mkdir -p $(ECO)/logs $(ECO)/reports
	python3 scripts/eco_query.py --netlist $(TOP)/8_final.v --liberty $(ECO_LIBERTY) --out $(ECO)/eco_query.tcl \
		2>&1 | tee $(ECO)/logs/query.log
	$(call logged,TOP_BUILD=$(ECO) ECO_START=$(ECO_START) $(LAYOUT) $(ECO_FLOW)/eco.tcl,$(ECO)/logs/eco.log)
	python3 scripts/eco_wires.py $(TOP)/8_final.def $(ECO)/8_final.def --top-level $(ECO_TOP_LEVEL) \
		--report $(ECO)/reports/eco_wires.rpt --windows $(ECO)/reports/eco_windows.txt 2>&1 | tee $(ECO)/logs/wires.log
	PICTURE_STAGE=8_final TOP_BUILD=$(ECO) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(TOP_FLOW)/picture.tcl \
		2>&1 | tee $(ECO)/logs/picture_final.log
	TOP_BUILD=$(ECO) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui $(ECO_FLOW)/picture.tcl \
		2>&1 | tee $(ECO)/logs/picture_eco.log
	touch $@

# The ECO's GDS, merged with the cells' and the bank's
GDS_ECO_KEY := $(call content_key,$(TOP_FLOW)/merge_gds.py,$(ECO_LAYOUT_KEY) $(TOP_BANK_GDS_KEY))
GDS_ECO := $(STAMPS)/gds-eco-$(GDS_ECO_KEY)
gds-eco: $(GDS_ECO)
$(GDS_ECO): $(ECO_LAYOUT) $(TOP_BANK_GDS_STEP)
	@rm -f $(STAMPS)/gds-eco-*
	$(call logged,TOP_BUILD=$(ECO) BANK_GDS=$(BANK_GDS) $(KLAYOUT) -zz -r $(TOP_FLOW)/merge_gds.py,$(ECO)/logs/9_gds.log)
	touch $@

# The wiring check on the ECO's own DEF with a limit below its wires, where it must fail
.PHONY: eco-wires-case
eco-wires-case: $(ECO_LAYOUT)
	! python3 scripts/eco_wires.py $(TOP)/8_final.def $(ECO)/8_final.def --top-level 3 --report $(ECO)/reports/eco_wires_case.rpt

clean-eco:
	rm -rf $(ECO) build/eco $(STAMPS)/eco-* $(STAMPS)/synth-eco-* $(STAMPS)/gds-eco-*

# Slack of the paths that the ECO touches, before and after it, in each mode at both grades
ECO_TIMING_MODES := func:constraints/bpu_func.sdc func_900:constraints/bpu_func_900.sdc shift:constraints/bpu_shift.sdc
.PHONY: eco-timing
eco-timing: $(ECO_LAYOUT)
	@mkdir -p $(ECO)/timing
	for entry in $(ECO_TIMING_MODES); do \
		mode=$${entry%%:*}; sdc=$${entry#*:}; \
		for layout in start:$(ECO)/eco_start.spef:$(ECO_START) eco:$(ECO)/8_final.spef:$(ECO)/8_final.odb; do \
			IFS=: read -r name spef db <<< "$$layout"; \
			ECO_TIMING_DB=$$db ECO_TIMING_SPEF=$$spef ECO_TIMING_SDC=$$sdc ECO_TIMING_MODE=$$mode \
			ECO_TIMING_ITEMS="$$(cat $(ECO)/reports/eco_items.txt)" ECO_TIMING_OUT=$(ECO)/timing/$$name-$$mode.tsv \
				$(LAYOUT) $(ECO_FLOW)/timing.tcl > $(ECO)/timing/$$name-$$mode.log 2>&1 & \
		done; \
		wait; \
	done
	python3 scripts/eco_timing.py $(ECO)/timing | tee $(ECO)/reports/eco_timing.rpt

# Whole sign-off of the ECO at each grade; one such run at a time on a machine
SIGNOFF_ECO_OUT ?= build/signoff-eco
SIGNOFF_ECO_900_OUT ?= build/signoff-eco-900
signoff-eco: $(GDS_ECO) $(SYNTH_ECO) fresh-sensor-views
	python3 scripts/power_sources.py --check $(TOP)/power_sources.toml signoff/bpu_eco_common.toml
	$(SIGNOFF) run signoff/bpu_eco.toml $(TOP_SIGNOFF_VARS) $(SIGNOFF_ARGS) --out $(SIGNOFF_ECO_OUT) 2>&1 | tee $(ECO)/logs/signoff.log
signoff-eco-900: $(GDS_ECO) $(SYNTH_ECO) fresh-sensor-views
	python3 scripts/power_sources.py --check $(TOP)/power_sources.toml signoff/bpu_eco_common.toml
	$(SIGNOFF) run signoff/bpu_eco_900.toml $(TOP_SIGNOFF_VARS) $(SIGNOFF_ARGS) --out $(SIGNOFF_ECO_900_OUT) \
		2>&1 | tee $(ECO)/logs/signoff_900.log

# The project's own checks on the ECO's top, with the patched RTL and the ECO's sign-off runs
ECO_VERIFY_VARS := TOP_DB=$(ECO)/8_final.odb TOP_DESIGN=$(ECO_DESIGN) TOP_STAGES=$(ECO_SYNTH)/stages \
	SENSOR_CONFIG=signoff/bpu_eco_common.toml
verify-eco: $(ECO_LAYOUT) $(SYNTH_ECO)
	python3 scripts/eco_register_names.py $(ECO)/reports/eco_changes.rpt $(ECO_SYNTH)/bpu.v > $(ECO)/reports/eco_registers.sed
	$(MAKE) -k equiv-top EQUIV_RENAME=$(ECO)/reports/eco_registers.sed scan-top reset-xcheck check-vt flat-timing sensor-check $(ECO_VERIFY_VARS) VERIFY=build/verify-eco \
		SIGNOFF_TOP=$(SIGNOFF_ECO_OUT)
verify-eco-900: $(ECO_LAYOUT)
	$(MAKE) -k flat-timing sensor-check $(ECO_VERIFY_VARS) VERIFY=build/verify-eco-900 SIGNOFF_BANK=build/signoff-bank-900 \
		SIGNOFF_TOP=$(SIGNOFF_ECO_900_OUT) FLAT_FUNC_SDC=constraints/bpu_func_900.sdc SENSOR_MW=1.06

# Clock arrival and lag of named flops on a routed top, by default every spare flop of the present top
ARRIVALS_DB ?= $(TOP)/8_final.odb
ARRIVALS_TABLE ?= build/spare-lags/clock_arrivals.tsv
.PHONY: clock-arrivals eco-arrivals
clock-arrivals:
	@mkdir -p build/spare-lags
	$(call logged,DB=$(ARRIVALS_DB) OUT=$(ARRIVALS_TABLE) RULE="make clock-arrivals ARRIVALS_TABLE=$(ARRIVALS_TABLE)" \
		$(LAYOUT) scripts/clock_arrivals.tcl,build/spare-lags/clock_arrivals.log)

# The same for the flops whose clock pins the ECO moved, on the start and on the ECO's top
eco-arrivals: $(ECO_LAYOUT)
	flops="$$(sed -n 's/^  \(spare_[0-9]*_flop\) onto .*/\1/p' $(ECO)/reports/eco_changes.rpt)"; \
	test -n "$$flops" || { echo "eco arrivals: no moved flop in $(ECO)/reports/eco_changes.rpt"; exit 1; }; \
	for layout in start:$(ECO_START) eco:$(ECO)/8_final.odb; do \
		name=$${layout%%:*}; db=$${layout#*:}; \
		FLOPS="$$flops" DB=$$db WORK=$(ECO)/arrivals/$$name OUT=$(ECO)/reports/arrivals_$$name.tsv \
			RULE="make eco-arrivals" $(LAYOUT) scripts/clock_arrivals.tcl > $(ECO)/logs/arrivals_$$name.log 2>&1 \
			|| { tail -3 $(ECO)/logs/arrivals_$$name.log; exit 1; }; \
	done
	paste $(ECO)/reports/arrivals_start.tsv $(ECO)/reports/arrivals_eco.tsv | grep -v '^#' | tee $(ECO)/reports/arrivals.rpt

# Mutants of the lines that eco/rtl.patch adds, each run on the bench runs that cover the change
.PHONY: eco-mutants
eco-mutants: $(ECO_SOURCES)
	python3 scripts/eco_mutants.py --design $(ECO_DESIGN) --rtl $(ECO_SRC)/rtl --out build/eco-bench/mutants --jobs 4 --threads 1 \
		2>&1 | tee build/eco-bench/mutants.log

# Equivalence of the ECO's netlist with release 1.4's RTL, where it must fail
.PHONY: equiv-eco-case
equiv-eco-case: $(ECO_LAYOUT) $(SYNTH_ECO)
	python3 scripts/eco_register_names.py $(ECO)/reports/eco_changes.rpt $(ECO_SYNTH)/bpu.v > $(ECO)/reports/eco_registers.sed
	$(MAKE) equiv-top-case-1-4 EQUIV_RENAME=$(ECO)/reports/eco_registers.sed TOP_DB=$(ECO)/8_final.odb \
		VERIFY=build/verify-eco-case
.PHONY: equiv-top-case-1-4
equiv-top-case-1-4: $(TOP_NETLIST)
	bash tools/verify/expect_failure.sh $(VERIFY)/equiv-top-1-4.log 'FAIL  bpu: not equivalent' -- \
		bash tools/verify/equiv.sh --out $(VERIFY)/equiv-top-1-4 --top bpu --netlist $< --stages build/bpu/synth/stages \
		--budget 240 --blackbox bpu_bank --blackbox droop_sensor --block bpu_bank 8 --rename $(EQUIV_RENAME) \
		-- $(call design_files,design.json)
