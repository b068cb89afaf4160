# Hand-off views for chip integration

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff-work
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_FLOW := flow/handoff

.PHONY: handoff check-handoff handoff-case

# Top parasitics from the final database
HANDOFF_EXTRACT_KEY := $(call content_key,$(TOP_COMMON) $(HANDOFF_FLOW)/extract.tcl,$(FINAL_TOP_KEY))
HANDOFF_EXTRACT := $(HANDOFF_STAMPS)/extract-$(HANDOFF_EXTRACT_KEY)
$(HANDOFF_EXTRACT): $(FINAL_TOP)
	@rm -f $(HANDOFF_STAMPS)/extract-*
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_STAMPS)
	$(call logged,HANDOFF_WORK=$(HANDOFF_WORK) $(LAYOUT) $(HANDOFF_FLOW)/extract.tcl,$(HANDOFF_WORK)/logs/extract.log)
	touch $@

# Top abstract with its bump pins
HANDOFF_ABSTRACT_KEY := $(call content_key,$(TOP_COMMON) $(HANDOFF_FLOW)/abstract.tcl,$(FINAL_TOP_KEY))
HANDOFF_ABSTRACT := $(HANDOFF_STAMPS)/abstract-$(HANDOFF_ABSTRACT_KEY)
$(HANDOFF_ABSTRACT): $(FINAL_TOP)
	@rm -f $(HANDOFF_STAMPS)/abstract-*
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_STAMPS)
	$(call logged,HANDOFF_WORK=$(HANDOFF_WORK) $(LAYOUT) $(HANDOFF_FLOW)/abstract.tcl,$(HANDOFF_WORK)/logs/abstract.log)
	touch $@

# Top Liberty, one corner a session
HANDOFF_TIMING_KEY := $(call content_key,$(TOP_COMMON) $(TOP_SDC_FILES) $(SENSOR_VIEWS) \
	$(HANDOFF_FLOW)/timing_model.tcl,$(HANDOFF_EXTRACT_KEY) $(VIEWS_BANK_KEY))
HANDOFF_TIMING := $(HANDOFF_STAMPS)/timing-$(HANDOFF_TIMING_KEY)
$(HANDOFF_TIMING): $(HANDOFF_EXTRACT) $(VIEWS_BANK)
	@rm -f $(HANDOFF_STAMPS)/timing-*
	for view in ss tt ff; do \
		$(call logged,VIEW=$$view HANDOFF_WORK=$(HANDOFF_WORK) $(LAYOUT) $(HANDOFF_FLOW)/timing_model.tcl,$(HANDOFF_WORK)/logs/timing_$$view.log) \
		|| exit 1; \
	done
	touch $@

# Each file of the hand-off as DESTINATION:STAGE:SOURCE
HANDOFF_FILES := \
	bpu/bpu.gds:gds-top:$(TOP)/8_final.gds \
	bpu/bpu.lef:handoff-abstract:$(HANDOFF_WORK)/bpu.lef \
	$(foreach view,ss tt ff,bpu/bpu_$(view).lib:handoff-timing:$(HANDOFF_WORK)/bpu_$(view).lib) \
	bpu/bpu.v:final-top:$(TOP)/8_final.v \
	bpu/bpu.spef:handoff-extract:$(HANDOFF_WORK)/bpu.spef \
	$(foreach mode,func shift,bpu/bpu_$(mode).sdc:committed:constraints/bpu_$(mode).sdc) \
	bpu_bank/bpu_bank.gds:gds-bank:$(BANK)/6_final.gds \
	bpu_bank/bpu_bank.lef:views-bank:$(BANK)/views/bpu_bank.lef \
	$(foreach view,ss tt ff,bpu_bank/bpu_bank_$(view).lib:views-bank:$(BANK)/views/bpu_bank_$(view).lib) \
	bpu_bank/bpu_bank.v:final-bank:$(BANK)/6_final.v \
	bpu_bank/bpu_bank.spef:final-bank:$(BANK)/6_final.spef \
	$(foreach mode,func shift,bpu_bank/bpu_bank_$(mode).sdc:committed:constraints/bpu_bank_$(mode).sdc) \
	$(foreach view,$(SENSOR_VIEWS),droop_sensor/$(notdir $(view)):committed:$(view)) \
	droop_sensor/droop_sensor.v:committed:views/sim/droop_sensor.v \
	partition_budgets.rst:committed:doc/partition_budgets.rst
HANDOFF_COMMITTED := $(foreach entry,$(HANDOFF_FILES),$(if $(filter committed,$(word 2,$(subst :, ,$(entry)))),$(word 3,$(subst :, ,$(entry)))))

# Source files behind each stage, for the commit in the manifest
HANDOFF_BANK_INPUTS := $(sort $(BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/tools.mk $(wildcard $(BANK_FLOW)/*))
HANDOFF_TOP_INPUTS := $(sort $(HANDOFF_BANK_INPUTS) $(TOP_RTL) $(TOP_SDC_FILES) $(SENSOR_VIEWS) $(wildcard $(TOP_FLOW)/*))
HANDOFF_OWN_INPUTS := $(sort $(HANDOFF_TOP_INPUTS) $(wildcard $(HANDOFF_FLOW)/*) tools/handoff.mk)
HANDOFF_STAGES := final-bank:BANK gds-bank:BANK views-bank:BANK final-top:TOP gds-top:TOP handoff-extract:OWN \
	handoff-abstract:OWN handoff-timing:OWN

# Assembly and manifest. The commit is part of the key, since the manifest records it.
HANDOFF_KEY := $(call content_key,$(HANDOFF_COMMITTED) scripts/handoff_manifest.py tools/handoff.mk,$(GDS_TOP_KEY) \
	$(GDS_BANK_KEY) $(VIEWS_BANK_KEY) $(HANDOFF_ABSTRACT_KEY) $(HANDOFF_TIMING_KEY) $(shell git rev-parse HEAD 2>/dev/null))
HANDOFF_STAMP := $(HANDOFF_STAMPS)/handoff-$(HANDOFF_KEY)
$(HANDOFF_STAMP): $(GDS_TOP) $(GDS_BANK) $(VIEWS_BANK) $(HANDOFF_ABSTRACT) $(HANDOFF_TIMING)
	@test -z "$(BANK_VIEWS)" || { echo "handoff: the hand-off takes the bank's own views, not BANK_VIEWS"; exit 1; }
	@rm -f $(HANDOFF_STAMPS)/handoff-*
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@rm -f $(HANDOFF_WORK)/files.txt $(HANDOFF_WORK)/stages.txt
	@for entry in $(HANDOFF_FILES); do \
		IFS=: read -r destination stage source <<< "$$entry"; \
		echo "handoff: $$source -> $(HANDOFF)/$$destination"; \
		mkdir -p "$$(dirname "$(HANDOFF)/$$destination")"; \
		cp "$$source" "$(HANDOFF)/$$destination" || exit 1; \
		echo "$$destination $$stage $$source" >> $(HANDOFF_WORK)/files.txt; \
	done
	@for entry in $(HANDOFF_STAGES); do \
		IFS=: read -r stage inputs <<< "$$entry"; \
		case $$inputs in \
			BANK) echo "$$stage $(HANDOFF_BANK_INPUTS)" ;; \
			TOP) echo "$$stage $(HANDOFF_TOP_INPUTS)" ;; \
			OWN) echo "$$stage $(HANDOFF_OWN_INPUTS)" ;; \
		esac >> $(HANDOFF_WORK)/stages.txt; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF) --stages $(HANDOFF_WORK)/stages.txt --files $(HANDOFF_WORK)/files.txt
	touch $@

# Read the views back
HANDOFF_CHECK = python3 scripts/check_handoff.py $(HANDOFF) --def $(TOP)/8_final.def --config signoff/bpu.toml
handoff: $(HANDOFF_STAMP)
	$(HANDOFF_CHECK) 2>&1 | tee $(HANDOFF_WORK)/logs/check.log

check-handoff:
	@mkdir -p $(HANDOFF_WORK)/logs
	$(HANDOFF_CHECK) 2>&1 | tee $(HANDOFF_WORK)/logs/check.log

# The check on the bank's views with one pin moved to the west edge and one
# output turned into an input in the fast view
HANDOFF_CASE := $(HANDOFF_WORK)/case
handoff-case: $(VIEWS_BANK) $(FINAL_BANK)
	@mkdir -p $(HANDOFF_CASE)
	sed -f tests/cases/handoff_bad/move_pin.sed $(BANK)/views/bpu_bank.lef > $(HANDOFF_CASE)/bpu_bank.lef
	cmp -s $(BANK)/views/bpu_bank.lef $(HANDOFF_CASE)/bpu_bank.lef && { echo "move_pin.sed changed nothing"; exit 1; } || true
	sed -f tests/cases/handoff_bad/flip_direction.sed $(BANK)/views/bpu_bank_ff.lib > $(HANDOFF_CASE)/bpu_bank_ff.lib
	cmp -s $(BANK)/views/bpu_bank_ff.lib $(HANDOFF_CASE)/bpu_bank_ff.lib && { echo "flip_direction.sed changed nothing"; exit 1; } || true
	bash tools/verify/expect_failure.sh $(HANDOFF_CASE)/check.log \
		'FAIL  bank: every signal pin on its edge and layer \(1 not: init_done on M5 at the west edge' \
		'FAIL  bank/ff: every port is a Liberty pin with its direction \(direction differs: fill_done' \
		'PASS  bank/tt: every port is a Liberty pin' \
		-- python3 scripts/check_handoff.py --level bank --netlist $(BANK)/6_final.v --lef $(HANDOFF_CASE)/bpu_bank.lef \
		--lib $(BANK)/views/bpu_bank_ss.lib $(BANK)/views/bpu_bank_tt.lib $(HANDOFF_CASE)/bpu_bank_ff.lib
