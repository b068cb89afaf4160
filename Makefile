# Jannu-BPU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

-include tools/tools.mk

OPENROAD ?= openroad
SIGNOFF ?= signoff

# A comma inside make's function arguments
, := ,

# Sources
PACKAGES := $(wildcard rtl/*_pkg.sv)
BANK_RTL := $(PACKAGES) rtl/bpu_bank.sv $(sort $(filter-out rtl/bpu_bank.sv,$(wildcard rtl/bpu_bank_*.sv)) \
	$(wildcard rtl/bpu_sram_*.sv)) rtl/bpu_clock_gate.sv
TOP_RTL := $(PACKAGES) rtl/bpu.sv $(sort $(filter-out $(BANK_RTL) rtl/bpu.sv,$(wildcard rtl/*.sv))) \
	rtl/bpu_clock_gate.sv rtl/bpu_bank.sv
BANK_SDC := constraints/bpu_bank_func.sdc constraints/bpu_bank_shift.sdc
TOP_SDC_FILES := constraints/bpu_func.sdc constraints/bpu_shift.sdc

# Every step is keyed by the content of its inputs, its settings, the tool versions and the key of
# the step before it. A step runs when no stamp of its present key exists, so dates never matter.
content_key = $(firstword $(shell { echo '$(2) $(TOOL_VERSIONS)'; for file in $(1); do echo "$$file"; cat "$$file"; done; } 2>/dev/null | sha256sum))
BANK := build/bpu_bank
TOP := build/bpu
STAMPS := build/stamps
BANK_FLOW := flow/bpu_bank
BANK_COMMON := $(BANK_FLOW)/config.tcl

# Run a recipe line with its output in a log and its time at the end
logged = { time $(1) ; } 2>&1 | tee $(2)

.PHONY: help synth-bank synth-top synth-count floorplan-bank place-bank views-bank early-bank clean-bank

help:
	@echo "synth-bank      synthesis of the bank at the slow corner"
	@echo "synth-top       synthesis of the top, with the bank and the sensor as black boxes"
	@echo "synth-count     bank cell counts at FILL_DEPTH 2, 4 and 6"
	@echo "floorplan-bank  bank floorplan, macros, pins, power grid and scan flops"
	@echo "place-bank      bank placement with scan stitching, and its picture"
	@echo "views-bank      bank LEF abstract and slow and fast Liberty"
	@echo "early-bank      sign-off's early checks on the placed bank"

# Bank synthesis
SYNTH_BANK_WORDS := top=bpu_bank out=$(BANK)/synth sdc=constraints/bpu_bank_func.sdc reset=rst_n \
	files=$(BANK)/synth/files.f
SYNTH_BANK_KEY := $(call content_key,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl,$(SYNTH_BANK_WORDS))
SYNTH_BANK := $(STAMPS)/synth-bank-$(SYNTH_BANK_KEY)
synth-bank: $(SYNTH_BANK)
$(SYNTH_BANK):
	@rm -f $(STAMPS)/synth-bank-*
	@mkdir -p $(BANK)/synth $(BANK)/logs $(STAMPS)
	printf '%s\n' $(BANK_RTL) > $(BANK)/synth/files.f
	$(call logged,$(SYNTHESIS) $(SYNTH_BANK_WORDS),$(BANK)/logs/synth.log)
	touch $@

# Top synthesis
SYNTH_TOP_WORDS := top=bpu out=$(TOP)/synth sdc=constraints/bpu_func.sdc reset=rst_n$(,)axi_rst_n \
	blackbox=bpu_bank$(,)droop_sensor files=$(TOP)/synth/files.f
SYNTH_TOP_KEY := $(call content_key,$(TOP_RTL) $(TOP_SDC_FILES) tools/synth.tcl,$(SYNTH_TOP_WORDS))
SYNTH_TOP := $(STAMPS)/synth-top-$(SYNTH_TOP_KEY)
synth-top: $(SYNTH_TOP)
$(SYNTH_TOP):
	@rm -f $(STAMPS)/synth-top-*
	@mkdir -p $(TOP)/synth $(TOP)/logs $(STAMPS)
	printf '%s\n' $(TOP_RTL) > $(TOP)/synth/files.f
	$(call logged,$(SYNTHESIS) $(SYNTH_TOP_WORDS),$(TOP)/logs/synth.log)
	touch $@

# Bank cell counts at the buffer depths that the architecture allows; the design keeps its default
COUNT_DEPTHS := 2 4 6
define count_rule
COUNT_WORDS_$(1) := top=bpu_bank out=$(BANK)/count/depth_$(1) sdc=constraints/bpu_bank_func.sdc reset=rst_n \
	files=$(BANK)/count/depth_$(1)/files.f param=FILL_DEPTH=$(1)
COUNT_$(1) := $(STAMPS)/count-$(1)-$$(call content_key,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl,$$(COUNT_WORDS_$(1)))
$$(COUNT_$(1)):
	@rm -f $(STAMPS)/count-$(1)-*
	@mkdir -p $(BANK)/count/depth_$(1) $(BANK)/logs $(STAMPS)
	printf '%s\n' $(BANK_RTL) > $(BANK)/count/depth_$(1)/files.f
	$$(call logged,$$(SYNTHESIS) $$(COUNT_WORDS_$(1)),$(BANK)/logs/count_$(1).log)
	touch $$@
endef
$(foreach depth,$(COUNT_DEPTHS),$(eval $(call count_rule,$(depth))))
synth-count: $(foreach depth,$(COUNT_DEPTHS),$(COUNT_$(depth)))
	@for depth in $(COUNT_DEPTHS); do echo "FILL_DEPTH $$depth"; cat $(BANK)/count/depth_$$depth/counts.txt; done

# Bank floorplan
FLOORPLAN_BANK_KEY := $(call content_key,$(BANK_COMMON) $(BANK_SDC) $(addprefix $(BANK_FLOW)/,floorplan.tcl macros.tcl pdn.tcl scan.tcl),$(SYNTH_BANK_KEY))
FLOORPLAN_BANK := $(STAMPS)/floorplan-bank-$(FLOORPLAN_BANK_KEY)
floorplan-bank: $(FLOORPLAN_BANK)
$(FLOORPLAN_BANK): $(SYNTH_BANK)
	@rm -f $(STAMPS)/floorplan-bank-*
	$(call logged,$(LAYOUT) $(BANK_FLOW)/floorplan.tcl,$(BANK)/logs/1_floorplan.log)
	touch $@

# Bank placement and its picture
PLACE_BANK_KEY := $(call content_key,$(BANK_COMMON) $(BANK_SDC) $(addprefix $(BANK_FLOW)/,place.tcl scan.tcl report.tcl picture.tcl),$(FLOORPLAN_BANK_KEY))
PLACE_BANK := $(STAMPS)/place-bank-$(PLACE_BANK_KEY)
place-bank: $(PLACE_BANK)
$(PLACE_BANK): $(FLOORPLAN_BANK)
	@rm -f $(STAMPS)/place-bank-*
	$(call logged,$(LAYOUT) $(BANK_FLOW)/place.tcl,$(BANK)/logs/2_place.log)
	PICTURE_STAGE=3_detail_place QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(BANK_FLOW)/picture.tcl \
		2>&1 | tee $(BANK)/logs/picture.log
	touch $@

# Bank views for the top, each in a session of its own
BANK_VIEW_STAGE ?= 3_detail_place
BANK_VIEW_STEP := $(PLACE_BANK)
VIEWS_BANK_KEY := $(call content_key,$(BANK_COMMON) $(BANK_SDC) $(BANK_FLOW)/views.tcl,$(BANK_VIEW_STAGE) $(PLACE_BANK_KEY))
VIEWS_BANK := $(STAMPS)/views-bank-$(VIEWS_BANK_KEY)
views-bank: $(VIEWS_BANK)
$(VIEWS_BANK): $(BANK_VIEW_STEP)
	@rm -f $(STAMPS)/views-bank-*
	@mkdir -p $(BANK)/views
	for view in lef ss ff; do \
		$(call logged,VIEW=$$view VIEW_STAGE=$(BANK_VIEW_STAGE) $(LAYOUT) $(BANK_FLOW)/views.tcl,$(BANK)/logs/views_$$view.log) \
		|| exit 1; \
	done
	touch $@
$(BANK)/views/bpu_bank.lef $(BANK)/views/bpu_bank_ss.lib $(BANK)/views/bpu_bank_ff.lib: | $(VIEWS_BANK)
$(TOP)/synth/bpu.v: | $(SYNTH_TOP)

# Sign-off's early checks on the placed bank
early-bank: $(PLACE_BANK)
	$(SIGNOFF) run signoff/bpu_bank.toml --early $(BANK)/3_detail_place.def --out build/signoff-early-bank \
		2>&1 | tee $(BANK)/logs/early.log

clean-bank:
	rm -rf $(BANK) $(STAMPS)/*-bank-* $(STAMPS)/count-*

# Top layout
-include flow/bpu/bpu.mk
