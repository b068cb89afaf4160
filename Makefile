# Jannu-BPU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

-include tools/tools.mk
-include tools/verify.mk

OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

# A comma inside make's function arguments
, := ,

# Sources
PACKAGES := $(wildcard rtl/*_pkg.sv)
BANK_RTL := $(PACKAGES) rtl/bpu_bank.sv $(sort $(filter-out rtl/bpu_bank.sv,$(wildcard rtl/bpu_bank_*.sv)) \
	$(wildcard rtl/bpu_sram_*.sv)) rtl/bpu_clock_gate.sv
TOP_RTL := $(PACKAGES) rtl/bpu.sv $(sort $(filter-out $(BANK_RTL) rtl/bpu.sv,$(wildcard rtl/*.sv))) \
	rtl/bpu_clock_gate.sv rtl/bpu_bank.sv
BANK_SDC := constraints/bpu_bank_func.sdc constraints/bpu_bank_func_900.sdc constraints/bpu_bank_shift.sdc
TOP_SDC_FILES := constraints/bpu_func.sdc constraints/bpu_func_900.sdc constraints/bpu_shift.sdc

# Every step is keyed by the content of its inputs, its settings, the tool versions and the key of
# the step before it. A step runs when no stamp of its present key exists, so dates never matter.
content_key = $(firstword $(shell { echo '$(2) $(TOOL_VERSIONS)'; for file in $(1); do echo "$$file"; cat "$$file"; done; } 2>/dev/null | sha256sum))
BANK := build/bpu_bank
TOP := build/bpu
STAMPS := build/stamps
BANK_FLOW := flow/bpu_bank
BANK_COMMON := $(BANK_FLOW)/config.tcl $(BANK_FLOW)/hold_margins.tcl

# Run a recipe line with its output in a log and its time at the end
logged = { time $(1) ; } 2>&1 | tee $(2)

.PHONY: help check-bank-pins synth-bank synth-top synth-count floorplan-bank place-bank check-floorplan-bank cts-bank \
	global-route-bank route-bank hold-bank final-bank gds-bank views-bank early-bank signoff-bank signoff-bank-900 clean-bank

help:
	@echo "synth-bank             synthesis of the bank at the slow corner"
	@echo "synth-top              synthesis of the top, with the bank and the sensor as black boxes"
	@echo "synth-count            bank cell counts at FILL_DEPTH 2, 4 and 6"
	@echo "floorplan-bank         bank floorplan, macros, pins, power grid and scan flops"
	@echo "place-bank             bank placement with scan stitching, and its picture"
	@echo "check-floorplan-bank   floorplan and scan targets of the placed bank"
	@echo "cts-bank               bank clock tree, setup repair at the slow corner and hold repair at both"
	@echo "global-route-bank      bank global route, repair on its wires and antenna check"
	@echo "route-bank             bank detailed route on M2 to M6"
	@echo "hold-bank              bank hold repair on the extracted routed wires, and those nets routed again"
	@echo "final-bank             bank fill, final DEF and netlist, extracted timing and picture"
	@echo "gds-bank               bank GDS, the final DEF merged with the cell layouts"
	@echo "views-bank             bank LEF abstract and slow, typical and fast Liberty"
	@echo "check-bank-pins        the bank abstract's pins against release 1.1's, built from its commit"
	@echo "early-bank             sign-off's early checks on the placed bank"
	@echo "signoff-bank           whole sign-off of the routed bank, into build/signoff-bank"
	@echo "                       (SIGNOFF_ARGS=--record renews runs/signoff.csv from the run)"
	@echo "signoff-bank-900       the same at the 900 MHz grade, into build/signoff-bank-900"
	@echo "signoff                both levels to GDS, their sign-off runs and the project's own checks"
	@echo "ci                     the checks of every landing, as continuous integration runs them"
	@echo "sram-clock-check       SRAM clock edges against their chip enables, on the RTL and the routed bank"
	@echo "sram-clock-case        the same on a gate that always passes the clock, where it must fail"
	@echo "clean-bank             remove the bank's build folder and stamps"
	@echo "sensor-views           sensor abstract, Liberty and model from the specification's figures"
	@echo "fresh-sensor-views     sensor abstract, Liberty and model written anew into build/sensor-views"
	@echo "floorplan-top          top floorplan from the bank and sensor views"
	@echo "power-grid-top         top power grid and bump feed points"
	@echo "place-top              top placement with scan stitching, and its picture"
	@echo "clock-tree-top         top clock tree and the repairs after it"
	@echo "global-route-top       top global route"
	@echo "detail-route-top       top detailed route"
	@echo "final-top              top fill, final DEF and netlist, extracted timing and pictures"
	@echo "gds-top                top GDS, the final DEF merged with the cells', banks' and sensor's layouts"
	@echo "check-floorplan-top    floorplan and scan targets of the placed top"
	@echo "check-floorplan-cases  the floorplan check on its own bad cases"
	@echo "sources-top            copy the bump feed points into the top's sign-off configuration"
	@echo "early-top              sign-off's early checks on the placed top"
	@echo "signoff-top            whole sign-off of the finished top (SIGNOFF_ARGS as for the bank)"
	@echo "clean-top              remove the top's layout stages and stamps"
	@echo "eco-sources            release 1.5's RTL, bench, model and cases: the patches in eco/ applied to a copy"
	@echo "synth-eco              synthesis of the patched top, the reference of the ECO's equivalence"
	@echo "eco-top                metal-only ECO of the routed top from its spare cells, and its pictures"
	@echo "gds-eco                the ECO's GDS, merged with the cells' and the bank's"
	@echo "eco-timing             slack of the paths that the ECO touches, before and after, each mode and grade"
	@echo "eco-arrivals           clock arrivals of the flops whose clock pins the ECO moved, before and after"
	@echo "eco-wires-case         the ECO's wiring check with a limit below its wires, where it must fail"
	@echo "eco-mutants            mutants of the lines that eco/rtl.patch adds, on the patched bench"
	@echo "signoff-eco            whole sign-off of the ECO's top, into build/signoff-eco"
	@echo "signoff-eco-900        the same at the 900 MHz grade, into build/signoff-eco-900"
	@echo "verify-eco             the project's own checks on the ECO's top (verify-eco-900 at 900 MHz)"
	@echo "clock-arrivals         clock arrival and lag of named flops on a routed top (default every spare flop)"
	@echo "handoff                hand-off views of both levels and the sensor into build/handoff, then their check"
	@echo "check-handoff          read the hand-off views back: ports, directions, pin edges and layers"
	@echo "handoff-case           the hand-off check on its bad case, where it must fail"
	@echo "bank-bench             one run of the bank-level bench (BANK_TEST=starved_fill, unmerged or starved)"
	@echo "verify                 the project's own checks: equivalence, scan, reset, Vt share, flat timing, sensor"
	@echo "verify-cases           each of those checks on its bad case, where it must fail"
	@echo "equiv-bank, equiv-top  equivalence of each level's netlist with its RTL"
	@echo "scan-bank, scan-top    scan shift simulation through every chain"
	@echo "reset-xcheck           four-state simulation of the top's reset"
	@echo "check-vt               SLVT share of both levels and the chip"
	@echo "flat-timing            flat timing of both levels at the slow and fast corners"
	@echo "sensor-check           sensor drop and interface timing"
	@echo "*-case                 one check on its bad case (equiv-bank, scan-bank, reset-xcheck, check-vt,"
	@echo "                       flat-timing, sensor-check)"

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
FLOORPLAN_BANK_KEY := $(call content_key,$(BANK_COMMON) $(BANK_SDC) $(addprefix $(BANK_FLOW)/,floorplan.tcl macros.tcl pdn.tcl scan.tcl spares.tcl pins.tcl),$(SYNTH_BANK_KEY))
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

# Floorplan and scan targets of the placed bank
check-floorplan-bank: $(PLACE_BANK)
	$(OPENROAD) -exit -no_init -python scripts/check_floorplan.py --level bank --def $(BANK)/3_detail_place.def

# Bank clock tree and the repairs after it
CTS_BANK_KEY := $(call content_key,$(BANK_COMMON) $(BANK_SDC) $(addprefix $(BANK_FLOW)/,cts.tcl report.tcl scan.tcl spares.tcl),$(PLACE_BANK_KEY))
CTS_BANK := $(STAMPS)/cts-bank-$(CTS_BANK_KEY)
cts-bank: $(CTS_BANK)
$(CTS_BANK): $(PLACE_BANK)
	@rm -f $(STAMPS)/cts-bank-*
	$(call logged,$(LAYOUT) $(BANK_FLOW)/cts.tcl,$(BANK)/logs/4_cts.log)
	touch $@

# Bank global route
GLOBAL_ROUTE_BANK_KEY := $(call content_key,$(BANK_COMMON) $(BANK_SDC) $(addprefix $(BANK_FLOW)/,global_route.tcl report.tcl),$(CTS_BANK_KEY))
GLOBAL_ROUTE_BANK := $(STAMPS)/global-route-bank-$(GLOBAL_ROUTE_BANK_KEY)
global-route-bank: $(GLOBAL_ROUTE_BANK)
$(GLOBAL_ROUTE_BANK): $(CTS_BANK)
	@rm -f $(STAMPS)/global-route-bank-*
	$(call logged,$(LAYOUT) $(BANK_FLOW)/global_route.tcl,$(BANK)/logs/5_1_global_route.log)
	touch $@

# Bank detailed route
ROUTE_BANK_KEY := $(call content_key,$(BANK_COMMON) $(BANK_SDC) $(BANK_FLOW)/route.tcl,$(GLOBAL_ROUTE_BANK_KEY))
ROUTE_BANK := $(STAMPS)/route-bank-$(ROUTE_BANK_KEY)
route-bank: $(ROUTE_BANK)
$(ROUTE_BANK): $(GLOBAL_ROUTE_BANK)
	@rm -f $(STAMPS)/route-bank-*
	$(call logged,$(LAYOUT) $(BANK_FLOW)/route.tcl,$(BANK)/logs/5_2_route.log)
	touch $@

# Bank hold repair on the extracted routed wires, and the changed nets routed again
HOLD_BANK_KEY := $(call content_key,$(BANK_COMMON) $(BANK_SDC) $(addprefix $(BANK_FLOW)/,hold.tcl report.tcl),$(ROUTE_BANK_KEY))
HOLD_BANK := $(STAMPS)/hold-bank-$(HOLD_BANK_KEY)
hold-bank: $(HOLD_BANK)
$(HOLD_BANK): $(ROUTE_BANK)
	@rm -f $(STAMPS)/hold-bank-*
	$(call logged,$(LAYOUT) $(BANK_FLOW)/hold.tcl,$(BANK)/logs/5_3_hold.log)
	touch $@

# Bank fill, final files, extracted timing and picture
FINAL_BANK_KEY := $(call content_key,$(BANK_COMMON) $(BANK_SDC) $(addprefix $(BANK_FLOW)/,final.tcl report.tcl picture.tcl),$(HOLD_BANK_KEY))
FINAL_BANK := $(STAMPS)/final-bank-$(FINAL_BANK_KEY)
final-bank: $(FINAL_BANK)
$(FINAL_BANK): $(HOLD_BANK)
	@rm -f $(STAMPS)/final-bank-*
	$(call logged,$(LAYOUT) $(BANK_FLOW)/final.tcl,$(BANK)/logs/6_final.log)
	PICTURE_STAGE=6_final PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit $(BANK_FLOW)/picture.tcl \
		2>&1 | tee $(BANK)/logs/picture_final.log
	touch $@

# Bank GDS, merged with the cell layouts by KLayout
GDS_BANK_KEY := $(call content_key,$(BANK_FLOW)/gds.py,$(FINAL_BANK_KEY))
GDS_BANK := $(STAMPS)/gds-bank-$(GDS_BANK_KEY)
gds-bank: $(GDS_BANK)
$(GDS_BANK): $(FINAL_BANK)
	@rm -f $(STAMPS)/gds-bank-*
	$(call logged,$(KLAYOUT) -zz -rd def_path=$(BANK)/6_final.def -rd out=$(BANK)/6_final.gds -r $(BANK_FLOW)/gds.py,$(BANK)/logs/6_gds.log)
	touch $@

# Bank views for the top from the final stage and its extracted wires, each in a session of its own
VIEWS_BANK_KEY := $(call content_key,$(BANK_COMMON) $(BANK_SDC) $(BANK_FLOW)/views.tcl,$(FINAL_BANK_KEY))
VIEWS_BANK := $(STAMPS)/views-bank-$(VIEWS_BANK_KEY)
views-bank: $(VIEWS_BANK)
$(VIEWS_BANK): $(FINAL_BANK)
	@rm -f $(STAMPS)/views-bank-*
	@mkdir -p $(BANK)/views
	for view in lef ss tt ff; do \
		$(call logged,VIEW=$$view VIEW_STAGE=6_final $(LAYOUT) $(BANK_FLOW)/views.tcl,$(BANK)/logs/views_$$view.log) \
		|| exit 1; \
	done
	touch $@
$(BANK)/views/bpu_bank.lef $(BANK)/views/bpu_bank_ss.lib $(BANK)/views/bpu_bank_tt.lib $(BANK)/views/bpu_bank_ff.lib: \
	| $(VIEWS_BANK)
$(TOP)/synth/bpu.v: | $(SYNTH_TOP)

# Sign-off's early checks on the placed bank
early-bank: $(PLACE_BANK)
	$(SIGNOFF) run signoff/bpu_bank.toml --early $(BANK)/3_detail_place.def --out build/signoff-early-bank \
		2>&1 | tee $(BANK)/logs/early.log

# Whole sign-off of the routed bank; it runs for a while, so start it in the background.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run's figures.
SIGNOFF_ARGS ?=
signoff-bank: $(GDS_BANK) $(VIEWS_BANK)
	$(SIGNOFF) run signoff/bpu_bank.toml $(SIGNOFF_ARGS) --out build/signoff-bank 2>&1 | tee $(BANK)/logs/signoff.log

# The same bank at the 900 MHz grade, into a folder of its own, which the top's 900 MHz run reads
signoff-bank-900: $(GDS_BANK) $(VIEWS_BANK)
	$(SIGNOFF) run signoff/bpu_bank_900.toml $(SIGNOFF_ARGS) --out build/signoff-bank-900 2>&1 | tee $(BANK)/logs/signoff_900.log

# Bank pins against release 1.1's abstract, which is built from release 1.1's commit in a folder
# of its own
RELEASE_1_1 := 2e4bfb6
RELEASE_1_1_BANK := build/release-1.1
$(RELEASE_1_1_BANK)/build/bpu_bank/views/bpu_bank.lef:
	rm -rf $(RELEASE_1_1_BANK) && mkdir -p $(RELEASE_1_1_BANK)
	git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_BANK)
	$(MAKE) -C $(RELEASE_1_1_BANK) views-bank > $(RELEASE_1_1_BANK).log 2>&1 || { tail $(RELEASE_1_1_BANK).log; exit 1; }
check-bank-pins: $(RELEASE_1_1_BANK)/build/bpu_bank/views/bpu_bank.lef $(VIEWS_BANK)
	python3 scripts/compare_pins.py $< $(BANK)/views/bpu_bank.lef

clean-bank:
	rm -rf $(BANK) $(STAMPS)/*-bank-* $(STAMPS)/count-*

# Top layout
-include flow/bpu/bpu.mk

# Metal-only ECO of the top
-include flow/eco/eco.mk

# Hand-off views for chip integration
-include tools/handoff.mk

# The SRAM clock edge check on the RTL and the bank's netlist, and its bad cases
-include tb/sram_clock.mk

# The flop models of the gate-level runs against the kit's Liberty, and the kit's own models
-include tests/cells/cells.mk

# The bank reset bench and its bad case
-include tb/bank_reset.mk

# Hold buffers by the pin they protect and the check that needed them
-include scripts/hold_classes.mk

# The 900 MHz design descriptions' check on its bad case
-include scripts/grade_designs.mk

# One run of the bank-level bench, which drives a bank's own ports
BANK_TEST ?= starved_fill
.PHONY: bank-bench
bank-bench:
	@mkdir -p build/bank-bench
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module bpu_bank_tb -j 2 \
		--Mdir build/bank-bench/obj $(BANK_RTL) views/sim/fakeram*.v \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/bpu_bank_tb.sv \
		> build/bank-bench/build.log 2>&1 || { tail build/bank-bench/build.log; exit 1; }
	build/bank-bench/obj/Vbpu_bank_tb +test=$(BANK_TEST)

# Continuous integration
#
# Every landing runs the testbench, coverage and mutants at both levels, the bench of the ECO's top
# with its patches applied, its coverage and its mutants, the bench of both levels at
# the 900 MHz grade and the check of that grade's design descriptions, the SRAM clock edge check on
# the RTL, the flop models and the bank reset bench with their bad cases, the bank's flow through
# placement with its equivalence, scan and floorplan checks, the early sign-off of both levels and
# the checks' own bad cases. Each step is run even after a failure, and the last line counts them.
CI_STEPS := \
	"$(SIGNOFF) run signoff/bpu_bank.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/bank" \
	"$(SIGNOFF) run signoff/bpu.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/top" \
	"$(SIGNOFF) run signoff/bpu_bank_900.toml --only lock,design,bench -j 8 --out build/ci/bank-900" \
	"$(SIGNOFF) run signoff/bpu_900.toml --only lock,design,bench -j 8 --out build/ci/top-900" \
	"$(MAKE) eco-sources" \
	"$(SIGNOFF) run signoff/bpu_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/eco" \
	"python3 scripts/grade_designs.py --check" \
	"$(MAKE) grade-designs-case" \
	"$(MAKE) sram-clock-rtl" \
	"$(MAKE) sram-clock-rtl-case" \
	"$(MAKE) cell-models-check" \
	"$(MAKE) cell-models-case" \
	"$(MAKE) bank-reset-bench" \
	"$(MAKE) bank-reset-case" \
	"$(MAKE) place-bank" \
	"$(MAKE) check-floorplan-bank" \
	"$(MAKE) equiv-bank BANK_DB=$(BANK)/2_global_place.odb" \
	"$(MAKE) scan-bank BANK_DB=$(BANK)/2_global_place.odb" \
	"$(MAKE) early-bank" \
	"$(MAKE) place-top" \
	"$(MAKE) check-floorplan-top" \
	"$(MAKE) early-top" \
	"$(MAKE) reset-xcheck" \
	"$(MAKE) check-floorplan-cases" \
	"$(MAKE) equiv-bank-case BANK_DB=$(BANK)/2_global_place.odb" \
	"$(MAKE) scan-bank-case BANK_DB=$(BANK)/2_global_place.odb" \
	"$(MAKE) reset-xcheck-case" \
	"$(MAKE) check-vt-case"

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		if eval "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off of both levels and of the ECO's top from committed files, then the project's own checks
# and the SRAM clock edge check on the RTL and the routed bank
#
# Each grade's bank goes before its top, since the top's check of its levels reads that bank run.
# Every step runs even after a failure, and the last line counts them.
SIGNOFF_STEPS := "$(MAKE) signoff-bank" "$(MAKE) signoff-bank-900" "$(MAKE) signoff-top" "$(MAKE) signoff-top-900" \
	"$(MAKE) signoff-eco" "$(MAKE) signoff-eco-900" \
	"$(MAKE) -k verify" "$(MAKE) -k verify-900" "$(MAKE) -k verify-eco" "$(MAKE) -k verify-eco-900" \
	"$(MAKE) -k verify-cases" "$(MAKE) -k verify-900-cases" "$(MAKE) eco-timing" "$(MAKE) eco-wires-case" \
	"$(MAKE) sram-clock-check" "$(MAKE) sram-clock-case" "$(MAKE) check-bank-pins"

.PHONY: signoff
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: $$step"; \
		if eval "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Gap between the global routes' hold estimate and the extracted routed wires of each level, written
# as the offset of its estimate stages' hold margins. It measures the present layout, which
# HOLD_GAP_RUN names in the output; the output is committed with the record of that run.
HOLD_GAP_RUN ?= the layout of $(shell git rev-parse --short HEAD)
hold_gap = @mkdir -p build/hold-gap/$(1) && \
	LEVEL=$(1) WHAT=global_routing DB=$(2) OUT=build/hold-gap/$(1)/estimate $(LAYOUT) scripts/hold_gap.tcl \
		> build/hold-gap/$(1)/estimate.log 2>&1 || { tail -3 build/hold-gap/$(1)/estimate.log; exit 1; }; \
	LEVEL=$(1) WHAT=extracted DB=$(3) OUT=build/hold-gap/$(1)/extracted $(LAYOUT) scripts/hold_gap.tcl \
		> build/hold-gap/$(1)/extracted.log 2>&1 || { tail -3 build/hold-gap/$(1)/extracted.log; exit 1; }; \
	python3 scripts/hold_gap.py build/hold-gap/$(1)/estimate.tsv build/hold-gap/$(1)/extracted.tsv --margin 10 \
		--source "$(HOLD_GAP_RUN)" --out $(4)
.PHONY: hold-gap-bank hold-gap-top
hold-gap-bank: $(ROUTE_BANK)
	$(call hold_gap,bank,$(BANK)/5_1_global_route.odb,$(BANK)/5_2_route.odb,$(BANK_FLOW)/hold_margins.tcl)
hold-gap-top: $(DETAIL_ROUTE_TOP)
	$(call hold_gap,top,$(TOP)/6_global_route.odb,$(TOP)/7_detail_route.odb,$(TOP_FLOW)/hold_margins.tcl)
