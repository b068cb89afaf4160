# Functional ECO of the top on release 1.0's routed database

ECO := build/bpu_eco
ECO_SRC := build/eco/src
ECO_SYNTH := build/eco/synth
ECO_FLOW := flow/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := eco/design.json

.PHONY: eco-sources synth-eco eco-top gds-eco signoff-eco verify-eco clean-eco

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

# Synthesis of the patched top, the reference of the ECO's equivalence check. Every RTL change
# is in eco/rtl.patch, so a change of the tests alone does not redo it.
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

# Gate, placement in fill, incremental route, checks, final files and extracted timing,
# from release 1.0's routed top
ECO_START := $(TOP)/8_final.odb
ECO_LAYOUT_KEY := $(call content_key,$(TOP_COMMON) $(ECO_FLOW)/eco.tcl $(ECO_FLOW)/picture.tcl,$(FINAL_TOP_KEY))
ECO_LAYOUT := $(STAMPS)/eco-top-$(ECO_LAYOUT_KEY)
eco-top: $(ECO_LAYOUT)
$(ECO_LAYOUT): $(FINAL_TOP)
	@rm -f $(STAMPS)/eco-top-*
	@mkdir -p $(ECO)/logs
	$(call logged,TOP_BUILD=$(ECO) ECO_START=$(ECO_START) $(LAYOUT) $(ECO_FLOW)/eco.tcl,$(ECO)/logs/eco.log)
	PICTURE_STAGE=8_final TOP_BUILD=$(ECO) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(TOP_FLOW)/picture.tcl \
		2>&1 | tee $(ECO)/logs/picture_final.log
	TOP_BUILD=$(ECO) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui $(ECO_FLOW)/picture.tcl \
		2>&1 | tee $(ECO)/logs/picture_eco.log
	touch $@

# The ECO's GDS, merged with the cells' and the bank's
GDS_ECO_KEY := $(call content_key,$(TOP_FLOW)/merge_gds.py,$(ECO_LAYOUT_KEY) $(GDS_BANK_KEY))
GDS_ECO := $(STAMPS)/gds-eco-$(GDS_ECO_KEY)
gds-eco: $(GDS_ECO)
$(GDS_ECO): $(ECO_LAYOUT) $(GDS_BANK)
	@rm -f $(STAMPS)/gds-eco-*
	$(call logged,TOP_BUILD=$(ECO) BANK_GDS=$(BANK_GDS) $(KLAYOUT) -zz -r $(TOP_FLOW)/merge_gds.py,$(ECO)/logs/9_gds.log)
	touch $@

# Source files behind the ECO's layout, for the hand-off's manifest
ECO_INPUTS := $(sort $(ECO_FLOW)/eco.mk $(ECO_FLOW)/eco.tcl $(ECO_FLOW)/picture.tcl $(ECO_PATCHES) $(ECO_DESIGN))

# Whole sign-off of the ECO; one such run at a time on a machine
SIGNOFF_ECO_OUT ?= build/signoff-eco
signoff-eco: $(GDS_ECO) $(SYNTH_ECO) fresh-sensor-views
	python3 scripts/power_sources.py --check $(TOP)/power_sources.toml signoff/bpu_eco.toml
	$(SIGNOFF) run signoff/bpu_eco.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_ECO_OUT) 2>&1 | tee $(ECO)/logs/signoff.log

# The project's own checks on the ECO's top and the bank
ECO_VERIFY_VARS := VERIFY=build/verify-eco TOP_DB=$(ECO)/8_final.odb SIGNOFF_TOP=$(SIGNOFF_ECO_OUT) \
	TOP_DESIGN=$(ECO_DESIGN) TOP_STAGES=$(ECO_SYNTH)/stages SENSOR_CONFIG=signoff/bpu_eco.toml
verify-eco: $(ECO_LAYOUT) $(SYNTH_ECO)
	$(MAKE) -k verify $(ECO_VERIFY_VARS)

clean-eco:
	rm -rf $(ECO) build/eco $(STAMPS)/eco-* $(STAMPS)/synth-eco-* $(STAMPS)/gds-eco-*
