# Hand-off views for chip integration

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff-work
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_FLOW := flow/handoff
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: handoff check-handoff handoff-case

# The delivered top: release 1.5's metal-only ECO of the release 1.4 top, with its stage and keys
HANDOFF_RELEASE ?= 1.5
HANDOFF_TOP ?= $(ECO)
HANDOFF_FINAL_TOP ?= $(ECO_LAYOUT)
HANDOFF_FINAL_TOP_KEY ?= $(ECO_LAYOUT_KEY)
HANDOFF_GDS_TOP ?= $(GDS_ECO)
HANDOFF_GDS_TOP_KEY ?= $(GDS_ECO_KEY)
HANDOFF_CONFIG ?= signoff/bpu_eco_common.toml

# Environment of the stage scripts on the top
HANDOFF_TOP_ENV := TOP_BUILD=$(HANDOFF_TOP) HANDOFF_WORK=$(HANDOFF_WORK)

# Sign-off runs of both speed grades. The 850 MHz runs give the delivered parasitics, and the
# 900 MHz runs must have extracted the same. No rule here starts a sign-off.
HANDOFF_SIGNOFF ?= build/signoff-eco
HANDOFF_BANK_SIGNOFF ?= build/signoff-bank
HANDOFF_SIGNOFF_900 ?= build/signoff-eco-900
HANDOFF_BANK_SIGNOFF_900 ?= build/signoff-bank-900
HANDOFF_RUNS_850 = 850:bpu:$(HANDOFF_SIGNOFF) 850:bpu_bank:$(HANDOFF_BANK_SIGNOFF)
HANDOFF_RUNS_900 = 900:bpu:$(HANDOFF_SIGNOFF_900) 900:bpu_bank:$(HANDOFF_BANK_SIGNOFF_900)
HANDOFF_REPORTS = $(foreach run,$(HANDOFF_SIGNOFF) $(HANDOFF_BANK_SIGNOFF) $(HANDOFF_SIGNOFF_900) \
	$(HANDOFF_BANK_SIGNOFF_900),$(run)/report.json)

# Committed constraints of both grades, whose shift mode is the same
HANDOFF_SDC_NAMES := func func_900 shift
HANDOFF_SDC_FILES := $(TOP_SDC_FILES) $(BANK_SDC) constraints/bpu_func_900.sdc constraints/bpu_bank_func_900.sdc

# Copy a sign-off run's extraction with a header line. The run must give every corner the same
# parasitics, because one file is delivered.
define copy_parasitics
	@for spef in $(wordlist 2,3,$(1)); do \
		cmp -s $(firstword $(1)) $$spef || { echo "handoff: $$spef differs from the slow corner's"; exit 1; }; \
	done
	{ echo "// Copied from $(firstword $(1)), the sign-off's extraction of $(2); do not edit."; \
		cat $(firstword $(1)); } > $(3)
endef

# Top parasitics, the sign-off's own extraction of the final DEF, since laypnr's leaves out via
# resistance. The run must be of this layout.
HANDOFF_SIGNOFF_SPEF := $(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef)
HANDOFF_EXTRACT_KEY := $(call content_key,$(HANDOFF_SIGNOFF)/report.json,$(HANDOFF_FINAL_TOP_KEY))
HANDOFF_EXTRACT := $(HANDOFF_STAMPS)/extract-$(HANDOFF_EXTRACT_KEY)
$(HANDOFF_EXTRACT): $(HANDOFF_FINAL_TOP) $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_SIGNOFF_SPEF)
	@rm -f $(HANDOFF_STAMPS)/extract-*
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_STAMPS)
	python3 scripts/check_handoff.py --run-only --run 850:top:$(HANDOFF_SIGNOFF) --def $(HANDOFF_TOP)/8_final.def \
		--bank-views $(BANK)/views
	$(call copy_parasitics,$(HANDOFF_SIGNOFF_SPEF),$(HANDOFF_TOP)/8_final.def,$(HANDOFF_WORK)/bpu.spef)
	touch $@

# Bank parasitics, likewise from the bank's own sign-off run of its final DEF
HANDOFF_BANK_SIGNOFF_SPEF := $(foreach corner,SS TT FF,$(HANDOFF_BANK_SIGNOFF)/parasitics/$(corner).spef)
HANDOFF_BANK_EXTRACT_KEY := $(call content_key,$(HANDOFF_BANK_SIGNOFF)/report.json,$(FINAL_BANK_KEY))
HANDOFF_BANK_EXTRACT := $(HANDOFF_STAMPS)/bank-extract-$(HANDOFF_BANK_EXTRACT_KEY)
$(HANDOFF_BANK_EXTRACT): $(FINAL_BANK) $(HANDOFF_BANK_SIGNOFF)/report.json $(HANDOFF_BANK_SIGNOFF_SPEF)
	@rm -f $(HANDOFF_STAMPS)/bank-extract-*
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_STAMPS)
	python3 scripts/check_handoff.py --run-only --run 850:bank:$(HANDOFF_BANK_SIGNOFF) --bank-def $(BANK)/6_final.def
	$(call copy_parasitics,$(HANDOFF_BANK_SIGNOFF_SPEF),$(BANK)/6_final.def,$(HANDOFF_WORK)/bpu_bank.spef)
	touch $@

# Every port's worst path as each sign-off run of each grade times it, from the run's own layout,
# extraction and Liberty. The runs list the worst path of each endpoint only, which leaves some
# inputs without a path of their own, and the read-back check compares every port with these
# listings once they agree with the run's list. Four sessions run at a time.
HANDOFF_PORTS_KEY := $(call content_key,$(HANDOFF_FLOW)/signoff_ports.tcl $(HANDOFF_SDC_FILES) $(HANDOFF_REPORTS),\
	$(HANDOFF_EXTRACT_KEY) $(HANDOFF_BANK_EXTRACT_KEY))
HANDOFF_PORTS := $(HANDOFF_STAMPS)/ports-$(HANDOFF_PORTS_KEY)
$(HANDOFF_PORTS): $(HANDOFF_EXTRACT) $(HANDOFF_BANK_EXTRACT)
	@rm -f $(HANDOFF_STAMPS)/ports-*
	@rm -rf $(HANDOFF_WORK)/ports
	@for entry in $(HANDOFF_RUNS_850) $(HANDOFF_RUNS_900); do \
		IFS=: read -r grade design run <<< "$$entry"; \
		test -f $$run/report.json || { echo "handoff: no sign-off run at $$run for $$design at $$grade MHz"; exit 1; }; \
		mkdir -p $(HANDOFF_WORK)/ports/$$grade; \
		sessions=(); \
		for mode in func shift; do \
			for corner in SS FF; do \
				stem=$(HANDOFF_WORK)/ports/$$grade/$${design}_$${mode}_$$corner; \
				echo "handoff: every port of $$design $$mode at $$corner, as $$run times it"; \
				MODE=$$mode CORNER=$$corner SIGNOFF_RUN=$$run PORTS_OUT=$$stem.ports \
					$(OPENROAD) -no_init -exit $(HANDOFF_FLOW)/signoff_ports.tcl > $$stem.log 2>&1 & \
				sessions+=($$!); \
			done; \
		done; \
		failed=0; \
		for session in $${sessions[@]}; do wait $$session || failed=1; done; \
		test $$failed = 0 || { echo "handoff: a port listing of $$design failed, see $(HANDOFF_WORK)/ports/$$grade"; exit 1; }; \
	done
	touch $@

# Top abstract with its bump pins and open signal pins
HANDOFF_ABSTRACT_KEY := $(call content_key,$(TOP_COMMON) $(addprefix $(HANDOFF_FLOW)/,abstract.tcl pin_access.tcl),\
	$(HANDOFF_FINAL_TOP_KEY))
HANDOFF_ABSTRACT := $(HANDOFF_STAMPS)/abstract-$(HANDOFF_ABSTRACT_KEY)
$(HANDOFF_ABSTRACT): $(HANDOFF_FINAL_TOP)
	@rm -f $(HANDOFF_STAMPS)/abstract-*
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_STAMPS)
	$(call logged,$(HANDOFF_TOP_ENV) $(LAYOUT) $(HANDOFF_FLOW)/abstract.tcl,$(HANDOFF_WORK)/logs/abstract.log)
	touch $@

# Top Liberty, one corner a session
HANDOFF_TIMING_KEY := $(call content_key,$(TOP_COMMON) $(TOP_SDC_FILES) $(SENSOR_VIEWS) \
	$(HANDOFF_FLOW)/timing_model.tcl,$(HANDOFF_EXTRACT_KEY) $(VIEWS_BANK_KEY))
HANDOFF_TIMING := $(HANDOFF_STAMPS)/timing-$(HANDOFF_TIMING_KEY)
$(HANDOFF_TIMING): $(HANDOFF_EXTRACT) $(VIEWS_BANK)
	@rm -f $(HANDOFF_STAMPS)/timing-*
	for view in ss tt ff; do \
		$(call logged,VIEW=$$view $(HANDOFF_TOP_ENV) $(LAYOUT) $(HANDOFF_FLOW)/timing_model.tcl,$(HANDOFF_WORK)/logs/timing_$$view.log) \
		|| exit 1; \
	done
	touch $@

# Bank Liberty from the bank's sign-off extraction, one corner a session
HANDOFF_BANK_TIMING_KEY := $(call content_key,$(BANK_COMMON) $(BANK_SDC) $(HANDOFF_FLOW)/bank_timing_model.tcl,\
	$(HANDOFF_BANK_EXTRACT_KEY))
HANDOFF_BANK_TIMING := $(HANDOFF_STAMPS)/bank-timing-$(HANDOFF_BANK_TIMING_KEY)
$(HANDOFF_BANK_TIMING): $(HANDOFF_BANK_EXTRACT)
	@rm -f $(HANDOFF_STAMPS)/bank-timing-*
	for view in ss tt ff; do \
		$(call logged,VIEW=$$view HANDOFF_WORK=$(HANDOFF_WORK) $(LAYOUT) $(HANDOFF_FLOW)/bank_timing_model.tcl,\
			$(HANDOFF_WORK)/logs/bank_timing_$$view.log) || exit 1; \
	done
	touch $@

# Bank abstract with its pins open, from the abstract that the top was routed against
HANDOFF_BANK_ABSTRACT_KEY := $(call content_key,$(BANK_COMMON) $(addprefix $(HANDOFF_FLOW)/,bank_abstract.tcl \
	pin_access.tcl),$(VIEWS_BANK_KEY))
HANDOFF_BANK_ABSTRACT := $(HANDOFF_STAMPS)/bank-abstract-$(HANDOFF_BANK_ABSTRACT_KEY)
$(HANDOFF_BANK_ABSTRACT): $(VIEWS_BANK)
	@rm -f $(HANDOFF_STAMPS)/bank-abstract-*
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_STAMPS)
	$(call logged,HANDOFF_WORK=$(HANDOFF_WORK) $(LAYOUT) $(HANDOFF_FLOW)/bank_abstract.tcl,$(HANDOFF_WORK)/logs/bank_abstract.log)
	touch $@

# Constraints of both levels and grades with every port delay as a figure. Each file is read as
# the layout flow reads it, at SS for the -max delays and at FF for the -min ones, and the written
# constraints are then timed again and compared port by port. Both levels are read from their DEF
# with the sign-off's parasitics in OpenROAD, as the sign-off reads them, because in laypnr the
# port budget helper picks other reference registers than the sign-off's and an output delay
# counts from the other edge of the reference clock. Both corners of a file run at once.
HANDOFF_SDC_LEVELS := top:bpu:$(HANDOFF_TOP)/8_final.def bank:bpu_bank:$(BANK)/6_final.def
HANDOFF_TIMER := $(OPENROAD) -no_init -exit
HANDOFF_CONSTRAINTS_KEY := $(call content_key,$(TOP_COMMON) $(BANK_COMMON) $(HANDOFF_SDC_FILES) $(SENSOR_VIEWS) \
	$(HANDOFF_FLOW)/constraints.tcl scripts/handoff_sdc.py,$(HANDOFF_SDC_NAMES) $(HANDOFF_EXTRACT_KEY) \
	$(HANDOFF_BANK_EXTRACT_KEY) $(VIEWS_BANK_KEY))
HANDOFF_CONSTRAINTS := $(HANDOFF_STAMPS)/constraints-$(HANDOFF_CONSTRAINTS_KEY)
$(HANDOFF_CONSTRAINTS): $(HANDOFF_EXTRACT) $(HANDOFF_BANK_EXTRACT) $(VIEWS_BANK)
	@rm -f $(HANDOFF_STAMPS)/constraints-*
	@rm -rf $(HANDOFF_WORK)/constraints
	@mkdir -p $(HANDOFF_WORK)/constraints $(HANDOFF_WORK)/logs
	@for entry in $(HANDOFF_SDC_LEVELS); do \
		IFS=: read -r level design layout <<< "$$entry"; \
		for name in $(HANDOFF_SDC_NAMES); do \
			set=$${design}_$$name; \
			stem=$(HANDOFF_WORK)/constraints/$$set; \
			for label in flow handoff; do \
				sessions=(); \
				for view in ss ff; do \
					log=$(HANDOFF_WORK)/logs/constraints_$${set}_$${view}_$$label.log; \
					if [ $$label = flow ]; then \
						echo "handoff: $$set at $$view, as the layout flow reads it"; \
						LEVEL=$$level SET=$$set MODE=$${name%%_*} VIEW=$$view $(HANDOFF_TOP_ENV) \
							$(HANDOFF_TIMER) $(HANDOFF_FLOW)/constraints.tcl > $$log 2>&1 & \
					else \
						echo "handoff: $$set at $$view, with the written constraints"; \
						LEVEL=$$level SET=$$set MODE=$${name%%_*} VIEW=$$view HANDOFF_SDC=$(HANDOFF_WORK)/$$set.sdc \
							$(HANDOFF_TOP_ENV) $(HANDOFF_TIMER) $(HANDOFF_FLOW)/constraints.tcl > $$log 2>&1 & \
					fi; \
					sessions+=($$!); \
				done; \
				for session in $${sessions[@]}; do wait $$session || { echo "handoff: a session of $$set failed"; exit 1; }; done; \
				if [ $$label = flow ]; then \
					grep -h '^constraints: .*arrives' $(HANDOFF_WORK)/logs/constraints_$${set}_{ss,ff}_flow.log; \
					python3 scripts/handoff_sdc.py write constraints/$$set.sdc --level $$level --layout $$layout \
						--flow $${stem}_ss_flow.sdc --late $${stem}_ss_flow.arrival --early $${stem}_ff_flow.arrival \
						--out $(HANDOFF_WORK)/$$set.sdc || exit 1; \
				fi; \
			done; \
			python3 scripts/handoff_sdc.py compare $${stem}_ss_flow.slack $${stem}_ss_handoff.slack --check setup \
				--sdc $(HANDOFF_WORK)/$$set.sdc --arrivals $${stem}_ss_flow.arrival --label "$$set SS" || exit 1; \
			python3 scripts/handoff_sdc.py compare $${stem}_ff_flow.slack $${stem}_ff_handoff.slack --check hold \
				--sdc $(HANDOFF_WORK)/$$set.sdc --arrivals $${stem}_ff_flow.arrival --label "$$set FF" || exit 1; \
		done; \
	done 2>&1 | tee $(HANDOFF_WORK)/logs/constraints.log
	touch $@

# Each file of the hand-off as DESTINATION:STAGE:SOURCE
HANDOFF_FILES := \
	bpu/bpu.gds:gds-eco:$(HANDOFF_TOP)/8_final.gds \
	bpu/bpu.lef:handoff-abstract:$(HANDOFF_WORK)/bpu.lef \
	$(foreach view,ss tt ff,bpu/bpu_$(view).lib:handoff-timing:$(HANDOFF_WORK)/bpu_$(view).lib) \
	bpu/bpu.v:eco-top:$(HANDOFF_TOP)/8_final.v \
	bpu/bpu.spef:signoff-parasitics:$(HANDOFF_WORK)/bpu.spef \
	$(foreach name,$(HANDOFF_SDC_NAMES),bpu/bpu_$(name).sdc:handoff-constraints:$(HANDOFF_WORK)/bpu_$(name).sdc) \
	bpu_bank/bpu_bank.gds:gds-bank:$(BANK)/6_final.gds \
	bpu_bank/bpu_bank.lef:handoff-bank-abstract:$(HANDOFF_WORK)/bpu_bank.lef \
	$(foreach view,ss tt ff,bpu_bank/bpu_bank_$(view).lib:handoff-bank-timing:$(HANDOFF_WORK)/bpu_bank_$(view).lib) \
	bpu_bank/bpu_bank.v:final-bank:$(BANK)/6_final.v \
	bpu_bank/bpu_bank.spef:signoff-parasitics-bank:$(HANDOFF_WORK)/bpu_bank.spef \
	$(foreach name,$(HANDOFF_SDC_NAMES),bpu_bank/bpu_bank_$(name).sdc:handoff-constraints:$(HANDOFF_WORK)/bpu_bank_$(name).sdc) \
	$(foreach view,$(SENSOR_VIEWS),droop_sensor/$(notdir $(view)):committed:$(view)) \
	droop_sensor/droop_sensor.v:committed:views/sim/droop_sensor.v \
	partition_budgets.rst:committed:doc/partition_budgets.rst
HANDOFF_COMMITTED := $(foreach entry,$(HANDOFF_FILES),$(if $(filter committed,$(word 2,$(subst :, ,$(entry)))),$(word 3,$(subst :, ,$(entry)))))

# Source files behind each stage, for the commit in the manifest
HANDOFF_BANK_INPUTS := $(sort $(BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/tools.mk $(wildcard $(BANK_FLOW)/*))
HANDOFF_TOP_INPUTS := $(sort $(HANDOFF_BANK_INPUTS) $(TOP_RTL) $(TOP_SDC_FILES) $(SENSOR_VIEWS) $(wildcard $(TOP_FLOW)/*) \
	$(ECO_PATCHES) $(wildcard $(ECO_FLOW)/*) scripts/eco_query.py scripts/eco_wires.py)
HANDOFF_OWN_INPUTS := $(sort $(HANDOFF_TOP_INPUTS) $(HANDOFF_SDC_FILES) $(wildcard $(HANDOFF_FLOW)/*) \
	scripts/handoff_sdc.py tools/handoff.mk)
HANDOFF_BANK_OWN_INPUTS := $(sort $(HANDOFF_BANK_INPUTS) $(addprefix $(HANDOFF_FLOW)/,bank_abstract.tcl pin_access.tcl) \
	tools/handoff.mk)
HANDOFF_SIGNOFF_INPUTS := $(sort $(HANDOFF_TOP_INPUTS) signoff/bpu_eco.toml $(HANDOFF_CONFIG) tools/handoff.mk)
HANDOFF_BANK_SIGNOFF_INPUTS := $(sort $(HANDOFF_BANK_INPUTS) signoff/bpu_bank.toml signoff/bpu_bank_common.toml \
	tools/handoff.mk)
HANDOFF_BANK_TIMING_INPUTS := $(sort $(HANDOFF_BANK_SIGNOFF_INPUTS) $(HANDOFF_FLOW)/bank_timing_model.tcl)
HANDOFF_STAGES := final-bank:BANK gds-bank:BANK eco-top:TOP gds-eco:TOP signoff-parasitics:SIGNOFF \
	signoff-parasitics-bank:BANK_SIGNOFF handoff-abstract:OWN handoff-timing:OWN handoff-constraints:OWN \
	handoff-bank-abstract:BANK_OWN handoff-bank-timing:BANK_TIMING

# Assembly and manifest. The commit is part of the key, since the manifest records it.
HANDOFF_KEY := $(call content_key,$(HANDOFF_COMMITTED) scripts/handoff_manifest.py tools/handoff.mk,$(HANDOFF_GDS_TOP_KEY) \
	$(GDS_BANK_KEY) $(VIEWS_BANK_KEY) $(HANDOFF_ABSTRACT_KEY) $(HANDOFF_TIMING_KEY) $(HANDOFF_BANK_ABSTRACT_KEY) \
	$(HANDOFF_BANK_EXTRACT_KEY) $(HANDOFF_BANK_TIMING_KEY) $(HANDOFF_CONSTRAINTS_KEY) $(HANDOFF_SIGNOFF_900) \
	$(HANDOFF_BANK_SIGNOFF_900) $(shell git rev-parse HEAD 2>/dev/null))
HANDOFF_STAMP := $(HANDOFF_STAMPS)/handoff-$(HANDOFF_KEY)
$(HANDOFF_STAMP): $(HANDOFF_GDS_TOP) $(GDS_BANK) $(VIEWS_BANK) $(HANDOFF_ABSTRACT) $(HANDOFF_TIMING) $(HANDOFF_BANK_ABSTRACT) \
		$(HANDOFF_BANK_EXTRACT) $(HANDOFF_BANK_TIMING) $(HANDOFF_CONSTRAINTS)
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
			SIGNOFF) echo "$$stage $(HANDOFF_SIGNOFF_INPUTS)" ;; \
			BANK_SIGNOFF) echo "$$stage $(HANDOFF_BANK_SIGNOFF_INPUTS)" ;; \
			BANK_OWN) echo "$$stage $(HANDOFF_BANK_OWN_INPUTS)" ;; \
			BANK_TIMING) echo "$$stage $(HANDOFF_BANK_TIMING_INPUTS)" ;; \
		esac >> $(HANDOFF_WORK)/stages.txt; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF) --stages $(HANDOFF_WORK)/stages.txt --files $(HANDOFF_WORK)/files.txt \
		--release $(HANDOFF_RELEASE) --top $(HANDOFF_TOP) --bank $(BANK) --runs $(HANDOFF_RUNS_850) $(HANDOFF_RUNS_900)
	touch $@

# Read the views back and time them against the port slacks of each grade's sign-off
HANDOFF_RUN_ARGS = $(foreach entry,$(subst :bpu_bank:,:bank:,$(subst :bpu:,:top:,$(1))),--run $(entry))
HANDOFF_RUNS = $(call HANDOFF_RUN_ARGS,$(HANDOFF_RUNS_850) $(HANDOFF_RUNS_900)) --ports $(HANDOFF_WORK)/ports \
	--bank-views $(BANK)/views
HANDOFF_CHECK = python3 scripts/check_handoff.py $(HANDOFF) --def $(HANDOFF_TOP)/8_final.def --bank-def $(BANK)/6_final.def \
	--config $(HANDOFF_CONFIG) --tech $(HANDOFF_TECH_LEF) $(HANDOFF_RUNS) --work $(HANDOFF_WORK)/slack
handoff: $(HANDOFF_STAMP) $(HANDOFF_PORTS)
	$(HANDOFF_CHECK) 2>&1 | tee $(HANDOFF_WORK)/logs/check.log

check-handoff:
	@mkdir -p $(HANDOFF_WORK)/logs
	$(HANDOFF_CHECK) 2>&1 | tee $(HANDOFF_WORK)/logs/check.log

# The check on its bad cases: the delivered bank abstract with one pin moved to the west edge and
# one output turned into an input in the fast view, release 1.0's bank abstract, whose
# obstructions cover its pins, bank constraints that source the sign-off's port budget script
# and lack a port's delays, bank shift constraints that hold scan_en, the top's constraints as
# release 1.1 wrote them, with every budget counted from the mean clock arrival and scan_en held
# in the shift mode, bank constraints with the -max input delay of rst_n 30 ps smaller, the bank
# with a spare flop for its reference at SS, its reference 6 ps late at FF, the -max input delay
# of rst_n 10 ps larger, 10 ps more setup on lk_row[17] in its slow Liberty and a SPEF whose
# header differs, the bank's 850 MHz constraints delivered for 900 MHz, and the comparison with
# the committed constraints on a sign-off reference 10 ps later than the one timed
HANDOFF_CASE := $(HANDOFF_WORK)/case
HANDOFF_CASE_BANK = python3 scripts/check_handoff.py --level bank --netlist $(BANK)/6_final.v --tech $(HANDOFF_TECH_LEF)
HANDOFF_CASE_V11 := $(HANDOFF_CASE)/v1.1
HANDOFF_CASE_ROOT := $(HANDOFF_CASE)/root
HANDOFF_CASE_SLACK = python3 scripts/check_handoff.py --slack-only --ports $(HANDOFF_WORK)/ports --bank-views $(BANK)/views
handoff-case: $(VIEWS_BANK) $(FINAL_BANK) $(HANDOFF_BANK_ABSTRACT) $(HANDOFF_BANK_TIMING) $(HANDOFF_CONSTRAINTS) \
		$(HANDOFF_STAMP) $(HANDOFF_PORTS)
	@mkdir -p $(HANDOFF_CASE)
	sed -f tests/cases/handoff_bad/move_pin.sed $(HANDOFF_WORK)/bpu_bank.lef > $(HANDOFF_CASE)/bpu_bank.lef
	cmp -s $(HANDOFF_WORK)/bpu_bank.lef $(HANDOFF_CASE)/bpu_bank.lef && { echo "move_pin.sed changed nothing"; exit 1; } || true
	sed -f tests/cases/handoff_bad/flip_direction.sed $(HANDOFF_WORK)/bpu_bank_ff.lib > $(HANDOFF_CASE)/bpu_bank_ff.lib
	cmp -s $(HANDOFF_WORK)/bpu_bank_ff.lib $(HANDOFF_CASE)/bpu_bank_ff.lib && { echo "flip_direction.sed changed nothing"; exit 1; } || true
	bash tools/verify/expect_failure.sh $(HANDOFF_CASE)/check.log \
		'FAIL  bank: every signal pin on its edge and layer \(1 not: init_done on M5 at the west edge' \
		'FAIL  bank/ff: every port is a Liberty pin with its direction \(direction differs: fill_done' \
		'PASS  bank/tt: every port is a Liberty pin' \
		-- $(HANDOFF_CASE_BANK) --lef $(HANDOFF_CASE)/bpu_bank.lef \
		--lib $(HANDOFF_WORK)/bpu_bank_ss.lib $(HANDOFF_WORK)/bpu_bank_tt.lib $(HANDOFF_CASE)/bpu_bank_ff.lib
	bash tools/verify/expect_failure.sh $(HANDOFF_CASE)/pin_access.log \
		'FAIL  bank: every pin reachable on its own layer and the one above \(313 of 313 pin shapes not' \
		'PASS  bank: every signal pin on its edge and layer' \
		-- $(HANDOFF_CASE_BANK) --lef $(BANK)/views/bpu_bank.lef \
		--lib $(HANDOFF_WORK)/bpu_bank_ss.lib $(HANDOFF_WORK)/bpu_bank_tt.lib $(HANDOFF_WORK)/bpu_bank_ff.lib
	sed -f tests/cases/handoff_bad/sourced_constraints.sed $(HANDOFF_WORK)/bpu_bank_func.sdc > $(HANDOFF_CASE)/bpu_bank_func.sdc
	cmp -s $(HANDOFF_WORK)/bpu_bank_func.sdc $(HANDOFF_CASE)/bpu_bank_func.sdc && { echo "sourced_constraints.sed changed nothing"; exit 1; } || true
	sed -f tests/cases/handoff_bad/held_scan_en.sed $(HANDOFF_WORK)/bpu_bank_shift.sdc > $(HANDOFF_CASE)/bpu_bank_shift.sdc
	cmp -s $(HANDOFF_WORK)/bpu_bank_shift.sdc $(HANDOFF_CASE)/bpu_bank_shift.sdc && { echo "held_scan_en.sed changed nothing"; exit 1; } || true
	bash tools/verify/expect_failure.sh $(HANDOFF_CASE)/constraints.log \
		'FAIL  bank/func: stands alone, with no source line, variable or reference pin \(1 not, such as .source /opt/signoff/sdc.tcl' \
		'FAIL  bank/func: every port but the clock has a -max and a -min delay \(2 missing, such as up_credit -max, up_credit -min' \
		'PASS  bank/func: scan_en free and a two-cycle path' \
		'FAIL  bank/shift: scan_en free, with the reason where its case analysis was \(held by case analysis\)' \
		'PASS  bank/shift: every port but the clock has a -max and a -min delay' \
		-- $(HANDOFF_CASE_BANK) --lef $(HANDOFF_WORK)/bpu_bank.lef \
		--lib $(HANDOFF_WORK)/bpu_bank_ss.lib $(HANDOFF_WORK)/bpu_bank_tt.lib $(HANDOFF_WORK)/bpu_bank_ff.lib \
		--sdc func=$(HANDOFF_CASE)/bpu_bank_func.sdc --sdc shift=$(HANDOFF_CASE)/bpu_bank_shift.sdc

	# Write the top's constraints as release 1.1 did
	@rm -rf $(HANDOFF_CASE_V11)
	@mkdir -p $(HANDOFF_CASE_V11)
	ln -s $(abspath $(HANDOFF_WORK))/bpu.spef $(HANDOFF_CASE_V11)/bpu.spef
	for mode in func shift; do \
		for view in ss ff; do \
			echo "case: release 1.1's arrivals of bpu $$mode at $$view"; \
			LEVEL=top MODE=$$mode VIEW=$$view TOP_BUILD=$(TOP) HANDOFF_WORK=$(HANDOFF_CASE_V11) $(LAYOUT) \
				tests/cases/handoff_bad/constraints_v1.1.tcl > $(HANDOFF_CASE_V11)/constraints_$${mode}_$$view.log 2>&1 \
				|| exit 1; \
		done; \
		sed -f tests/cases/handoff_bad/fixed_period.sed constraints/bpu_$$mode.sdc > $(HANDOFF_CASE_V11)/committed_$$mode.sdc; \
		python3 tests/cases/handoff_bad/handoff_sdc_v1.1.py write $(HANDOFF_CASE_V11)/committed_$$mode.sdc --level top \
			--layout $(TOP)/8_final.odb --flow $(HANDOFF_CASE_V11)/constraints/bpu_$${mode}_ss_flow.sdc \
			--late $(HANDOFF_CASE_V11)/constraints/bpu_$${mode}_ss_flow.arrival \
			--early $(HANDOFF_CASE_V11)/constraints/bpu_$${mode}_ff_flow.arrival --out $(HANDOFF_CASE_V11)/bpu_$$mode.sdc \
			|| exit 1; \
	done
	bash tools/verify/expect_failure.sh $(HANDOFF_CASE)/slack.log \
		'FAIL  top/func 850 MHz SS: setup slack with the delivered constraints within 5 ps of the sign-off.s \([0-9]+ of [0-9]+ ports off, worst: [^ ]+ [-0-9.]+ against [-0-9.]+ ps \([-+][1-9][0-9]\.' \
		'FAIL  top/func 850 MHz FF: hold slack with the delivered constraints within 5 ps of the sign-off.s' \
		'PASS  top/func 850 MHz SS: every port is timed with the delivered constraints where the sign-off times it' \
		'FAIL  top/shift 850 MHz SS: every generated clock has a source latency with the delivered constraints \(none at axi_clk rise\)' \
		'FAIL  top/shift 850 MHz SS: every port is timed with the delivered constraints where the sign-off times it' \
		'FAIL  top/shift 850 MHz SS: setup slack with the delivered constraints within 5 ps of the sign-off.s \([0-9]+ of [0-9]+ ports off, worst: axi_' \
		'FAIL  top/shift 850 MHz FF: hold slack with the delivered constraints within 5 ps of the sign-off.s' \
		-- $(HANDOFF_CASE_SLACK) $(HANDOFF) --level top --sdc func=$(HANDOFF_CASE_V11)/bpu_func.sdc \
		--sdc shift=$(HANDOFF_CASE_V11)/bpu_shift.sdc $(call HANDOFF_RUN_ARGS,$(HANDOFF_RUNS_850)) --work $(HANDOFF_CASE_V11)/slack

	# Make the bank's -max input delay of rst_n 30 ps smaller
	@rm -rf $(HANDOFF_CASE)/bank_slack
	@mkdir -p $(HANDOFF_CASE)/bank_slack
	awk -f tests/cases/handoff_bad/smaller_input_delay.awk $(HANDOFF_WORK)/bpu_bank_func.sdc \
		> $(HANDOFF_CASE)/bank_slack/bpu_bank_func.sdc
	cmp -s $(HANDOFF_WORK)/bpu_bank_func.sdc $(HANDOFF_CASE)/bank_slack/bpu_bank_func.sdc \
		&& { echo "smaller_input_delay.awk changed nothing"; exit 1; } || true
	bash tools/verify/expect_failure.sh $(HANDOFF_CASE)/bank_slack.log \
		'FAIL  bank/func 850 MHz SS: setup slack with the delivered constraints within 5 ps of the sign-off.s \(1 of [0-9]+ ports off, worst: rst_n [-0-9.]+ against [-0-9.]+ ps \(\+(2[5-9]|3[0-5])\.' \
		'PASS  bank/func 850 MHz: port delays count from registers other than a spare, within 5 ps of the sign-off.s reference' \
		'PASS  bank/func 850 MHz FF: hold slack with the delivered constraints within 5 ps of the sign-off.s' \
		'PASS  bank/shift 850 MHz SS: setup slack with the delivered constraints within 5 ps of the sign-off.s' \
		-- $(HANDOFF_CASE_SLACK) $(HANDOFF) --level bank --sdc func=$(HANDOFF_CASE)/bank_slack/bpu_bank_func.sdc \
		$(call HANDOFF_RUN_ARGS,$(HANDOFF_RUNS_850)) --work $(HANDOFF_CASE)/bank_slack

	# Give the bank a spare reference, a later rst_n, more setup on lk_row[17] and another SPEF header
	@rm -rf $(HANDOFF_CASE_ROOT) $(HANDOFF_CASE)/bank_views
	@mkdir -p $(HANDOFF_CASE_ROOT)/bpu_bank $(HANDOFF_CASE)/bank_views
	for file in bpu_bank.v bpu_bank_tt.lib bpu_bank_ff.lib; do ln -s $(abspath $(HANDOFF))/bpu_bank/$$file $(HANDOFF_CASE_ROOT)/bpu_bank/; done
	sed '/^\*VENDOR/s/"$$/, copied"/' $(HANDOFF)/bpu_bank/bpu_bank.spef > $(HANDOFF_CASE_ROOT)/bpu_bank/bpu_bank.spef
	awk -f tests/cases/handoff_bad/later_setup.awk $(HANDOFF)/bpu_bank/bpu_bank_ss.lib > $(HANDOFF_CASE_ROOT)/bpu_bank/bpu_bank_ss.lib
	cmp -s $(HANDOFF)/bpu_bank/bpu_bank_ss.lib $(HANDOFF_CASE_ROOT)/bpu_bank/bpu_bank_ss.lib \
		&& { echo "later_setup.awk changed nothing"; exit 1; } || true
	awk -f tests/cases/handoff_bad/spare_reference.awk $(HANDOFF_WORK)/bpu_bank_func.sdc \
		| awk -f tests/cases/handoff_bad/larger_input_delay.awk > $(HANDOFF_CASE)/bank_views/bpu_bank_func.sdc
	bash tools/verify/expect_failure.sh $(HANDOFF_CASE)/bank_views.log \
		'FAIL  bank 850 MHz: bpu_bank.spef is the extraction of [^ ]+ at SS and FF, its date aside \(differs at SS, FF\)' \
		'PASS  bank/func 850 MHz: the header gives the sign-off.s reference registers' \
		'FAIL  bank/func 850 MHz: port delays count from registers other than a spare, within 5 ps of the sign-off.s reference \(clk at FF: [^ ]+ early \+[67]\.[0-9]+ ps against [^;]+; clk at SS: spare_7_flop/CLK late [-+0-9.]+ ps against [^,]+, a spare cell\)' \
		'FAIL  bank/func 850 MHz SS: setup slack with the delivered constraints within 5 ps of the sign-off.s \(1 of [0-9]+ ports off, worst: rst_n [-0-9.]+ against [-0-9.]+ ps \(-([5-9]|1[0-5])\.' \
		'FAIL  bank/func 850 MHz SS: setup slack with the delivered Liberty cell with the delivered constraints within 5 ps of the sign-off.s \(2 of [0-9]+ ports off, worst: .*lk_row\[17\]' \
		'PASS  bank/func 850 MHz FF: hold slack with the delivered Liberty cell with the delivered constraints within 5 ps' \
		'PASS  bank/shift 850 MHz FF: hold slack with the delivered constraints within 5 ps' \
		-- $(HANDOFF_CASE_SLACK) $(HANDOFF_CASE_ROOT) --level bank --sdc func=$(HANDOFF_CASE)/bank_views/bpu_bank_func.sdc \
		--sdc shift=$(HANDOFF)/bpu_bank/bpu_bank_shift.sdc $(call HANDOFF_RUN_ARGS,$(HANDOFF_RUNS_850)) \
		--work $(HANDOFF_CASE)/bank_views

	# Deliver the bank's 850 MHz constraints for the 900 MHz grade
	bash tools/verify/expect_failure.sh $(HANDOFF_CASE)/bank_grade.log \
		'FAIL  bank/func 900 MHz SS: setup slack with the delivered constraints within 5 ps of the sign-off.s \([0-9]+ of [0-9]+ ports off, worst: [^ ]+ [-0-9.]+ against [-0-9.]+ ps \(\+6[0-9]\.' \
		'PASS  bank/func 900 MHz FF: hold slack with the delivered constraints within 5 ps of the sign-off.s' \
		'PASS  bank/shift 900 MHz SS: setup slack with the delivered constraints within 5 ps of the sign-off.s' \
		-- $(HANDOFF_CASE_SLACK) $(HANDOFF) --level bank --sdc func_900=$(HANDOFF)/bpu_bank/bpu_bank_func.sdc \
		$(call HANDOFF_RUN_ARGS,$(HANDOFF_RUNS_900)) --work $(HANDOFF_CASE)/bank_grade

	# Compare with the committed constraints against a later sign-off reference
	awk -f tests/cases/handoff_bad/shifted_reference.awk $(HANDOFF_WORK)/constraints/bpu_bank_func_ss_flow.arrival \
		> $(HANDOFF_CASE)/shifted.arrival
	bash tools/verify/expect_failure.sh $(HANDOFF_CASE)/shifted.log \
		'FAIL  bpu_bank_func SS: setup slack of [0-9]+ ports against the committed constraints, .*\([0-9]+ not, such as' \
		-- python3 scripts/handoff_sdc.py compare $(HANDOFF_WORK)/constraints/bpu_bank_func_ss_flow.slack \
		$(HANDOFF_WORK)/constraints/bpu_bank_func_ss_handoff.slack --check setup --sdc $(HANDOFF_WORK)/bpu_bank_func.sdc \
		--arrivals $(HANDOFF_CASE)/shifted.arrival --label "bpu_bank_func SS"
