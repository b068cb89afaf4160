# Project checks beyond the sign-off command

VERIFY := build/verify
VERIFY_LAYOUT ?= laypnr -exit
CASES := tests/cases

# The latest database of each level, or the one given on the command line
BANK_DB ?= $(firstword $(wildcard build/bpu_bank/6_final.odb) build/bpu_bank/3_detail_place.odb)
TOP_DB ?= $(firstword $(wildcard build/bpu/8_final.odb) build/bpu/4_detail_place.odb)
SIGNOFF_BANK ?= build/signoff-bank
SIGNOFF_TOP ?= build/signoff-top
BANK_NETLIST := $(VERIFY)/bank/$(notdir $(BANK_DB:.odb=.v))
TOP_NETLIST := $(VERIFY)/top/$(notdir $(TOP_DB:.odb=.v))

# RTL of each level as its design file lists it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
VERIFY_BANK_RTL = $(call design_files,designs/bpu_bank.json)
TOP_DESIGN ?= design.json
TOP_STAGES ?= build/bpu/synth/stages
SENSOR_CONFIG ?= signoff/bpu_common.toml
VERIFY_TOP_RTL = $(call design_files,$(TOP_DESIGN))
SIM_MODELS := $(wildcard views/sim/*.v)

# Cell views of the slow corner in every flavor
VERIFY_LIBS = $(foreach flavor,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*))

.PHONY: verify verify-cases equiv-bank equiv-top scan-bank scan-top reset-xcheck check-vt flat-timing sensor-check \
	equiv-bank-case scan-bank-case reset-xcheck-case check-vt-case flat-timing-case sensor-check-case

verify: equiv-bank equiv-top scan-bank scan-top reset-xcheck check-vt flat-timing sensor-check
verify-cases: equiv-bank-case scan-bank-case reset-xcheck-case check-vt-case flat-timing-case sensor-check-case

# The checks that depend on the speed grade, at 900 MHz: flat timing with the 900 MHz constraints and
# the sign-off runs of that grade, and the sensor's drop with the powers of those runs
GRADE_900 := VERIFY=build/verify-900 SIGNOFF_BANK=build/signoff-bank-900 SIGNOFF_TOP=build/signoff-top-900 \
	FLAT_FUNC_SDC=constraints/bpu_func_900.sdc SENSOR_MW=1.06
.PHONY: verify-900 verify-900-cases
verify-900:
	$(MAKE) -k flat-timing sensor-check $(GRADE_900)
verify-900-cases:
	$(MAKE) -k flat-timing-case sensor-check-case $(GRADE_900)

# Netlists written from the databases
$(BANK_NETLIST): $(BANK_DB)
	@mkdir -p $(@D)
	WHAT=netlist DB=$< NETLIST=$@ $(VERIFY_LAYOUT) tools/verify/export.tcl > $(@:.v=.log) 2>&1 || { tail $(@:.v=.log); exit 1; }
$(TOP_NETLIST): $(TOP_DB)
	@mkdir -p $(@D)
	WHAT=netlist DB=$< NETLIST=$@ $(VERIFY_LAYOUT) tools/verify/export.tcl > $(@:.v=.log) 2>&1 || { tail $(@:.v=.log); exit 1; }

# Equivalence of each level's netlist with its RTL
equiv-bank: $(BANK_NETLIST)
	@mkdir -p $(VERIFY)
	bash tools/verify/equiv.sh --out $(VERIFY)/equiv-bank --top bpu_bank --netlist $< \
		--stages build/bpu_bank/synth/stages --budget 240 -- $(VERIFY_BANK_RTL) 2>&1 | tee $(VERIFY)/equiv-bank.log

equiv-top: $(TOP_NETLIST)
	@mkdir -p $(VERIFY)
	bash tools/verify/equiv.sh --out $(VERIFY)/equiv-top --top bpu --netlist $< --stages $(TOP_STAGES) \
		--budget 240 --blackbox bpu_bank --blackbox droop_sensor --block bpu_bank 8 $(if $(EQUIV_RENAME),--rename $(EQUIV_RENAME)) \
		-- $(VERIFY_TOP_RTL) \
		2>&1 | tee $(VERIFY)/equiv-top.log

# Scan shift through every chain
scan-bank: $(BANK_NETLIST)
	@mkdir -p $(VERIFY)
	bash tools/verify/scan.sh $(VERIFY)/scan-bank bpu_bank 2 "$(VERIFY_LIBS)" "$(SIM_MODELS)" $< \
		2>&1 | tee $(VERIFY)/scan-bank.log

scan-top: $(TOP_NETLIST) $(BANK_NETLIST)
	@mkdir -p $(VERIFY)
	bash tools/verify/scan.sh $(VERIFY)/scan-top bpu 16 "$(VERIFY_LIBS)" "$(SIM_MODELS)" $^ \
		2>&1 | tee $(VERIFY)/scan-top.log

# Four-state reset check of the top's RTL
RESET_SEED ?= 1
reset-xcheck:
	@mkdir -p $(VERIFY)
	bash tools/verify/reset.sh $(VERIFY)/reset-xcheck $(RESET_SEED) "" "$(SIM_MODELS)" $(VERIFY_TOP_RTL) \
		2>&1 | tee $(VERIFY)/reset-xcheck.log

# SLVT share at both levels and over the chip
check-vt: $(BANK_NETLIST) $(TOP_NETLIST)
	python3 scripts/check_vt.py --level bank bpu_bank $(BANK_NETLIST) --level top bpu $(TOP_NETLIST) \
		--macros fakeram_256x64 fakeram7_128x64 fakeram_256x128 droop_sensor --copies bpu_bank bank

# Flat timing of both levels at SS and FF in both modes. It reads extracted parasitics only, unless
# FLAT_ESTIMATES=1 allows own extraction or placement estimates for early work.
FLAT_ESTIMATES ?= 0
FLAT_FUNC_SDC ?=
flat_timing = FLAT_ESTIMATES=$(FLAT_ESTIMATES) FLAT_FUNC_SDC=$(FLAT_FUNC_SDC) bash tools/verify/flat_timing.sh $(1) "$(2)" $(BANK_DB) $(TOP_DB) \
	$(SIGNOFF_BANK) $(SIGNOFF_TOP) $(3)
judge_timing = python3 scripts/check_timing.py judge $(1) --signoff-top $(SIGNOFF_TOP) --table $(1)/worst_paths.tsv
flat-timing:
	@mkdir -p $(VERIFY)
	$(call flat_timing,$(VERIFY)/flat-timing,func shift) 2>&1 | tee $(VERIFY)/flat-timing.log; \
	$(call judge_timing,$(VERIFY)/flat-timing) 2>&1 | tee -a $(VERIFY)/flat-timing.log

# Sensor drop from the drop maps and its interface timing. The sign-off's maps carry no node on the
# sensor's M4 pins (an open item of the sign-off), so the drop is judged on the project's own analysis
# of the routed top. SENSOR_MAPS="$(SIGNOFF_TOP)/ir" shows the sign-off's maps failing for that reason.
TOP_DEF ?= $(TOP_DB:.odb=.def)
SENSOR_DROP := $(VERIFY)/sensor-check/drop
SENSOR_MAPS ?= $(SENSOR_DROP)
SENSOR_DROP_GRID ?= 0.48
SENSOR_MW ?= 1.0
sensor_lef := views/droop_sensor.lef
check_sensor = python3 scripts/check_sensor.py --lef $(sensor_lef) --layout $(TOP_DEF) $(2) --ir $(1)
sensor-check:
	@mkdir -p $(SENSOR_DROP)
	python3 tools/verify/sensor_drop.py inputs --out $(SENSOR_DROP) --config $(SENSOR_CONFIG) --sensor-mw $(SENSOR_MW) \
		--instances $(SIGNOFF_TOP)/power/instances.tsv --bank-report $(SIGNOFF_BANK)/report.json \
		2>&1 | tee $(VERIFY)/sensor-check.log
	OUT=$(SENSOR_DROP) DEF=$(TOP_DEF) BANK_LEF=build/bpu_bank/views/bpu_bank.lef SENSOR=u_sensor SUPPLY_V=0.7 \
		RAILS="VDD VSS" GRID_UM=$(SENSOR_DROP_GRID) POWER=$(SENSOR_DROP)/power.tsv QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -gui -threads 4 tools/verify/sensor_drop.tcl > $(SENSOR_DROP)/drop.log 2>&1 \
		|| { tail -5 $(SENSOR_DROP)/drop.log; exit 1; }
	grep -E '^drop: ' $(SENSOR_DROP)/drop.log | tee -a $(VERIFY)/sensor-check.log
	python3 tools/verify/sensor_drop.py maps --out $(SENSOR_DROP) --lef $(sensor_lef) --layout $(TOP_DEF) 2>&1 | tee -a $(VERIFY)/sensor-check.log
	$(call flat_timing,$(VERIFY)/sensor-check/timing,func) 2>&1 | tee -a $(VERIFY)/sensor-check.log; \
	$(call check_sensor,$(SENSOR_MAPS),--timing $(VERIFY)/sensor-check/timing) 2>&1 | tee -a $(VERIFY)/sensor-check.log

# Each check on its bad case, where it must fail with the expected line
equiv-bank-case: $(BANK_NETLIST)
	bash tools/verify/expect_failure.sh $(VERIFY)/cases/equiv-bank.log 'FAIL  bpu_bank: not equivalent' \
		'equiv: changed: ' -- bash tools/verify/equiv.sh --out $(VERIFY)/cases/equiv-bank --top bpu_bank --netlist $< \
		--stages build/bpu_bank/synth/stages --budget 240 --mutation $(CASES)/equiv_gate/swap_gate.sed \
		-- $(VERIFY_BANK_RTL)

scan-bank-case: $(BANK_NETLIST)
	@mkdir -p $(VERIFY)/cases
	sed -f $(CASES)/scan_cut/cut_scan_input.sed $< > $(VERIFY)/cases/scan_cut.v
	cmp -s $< $(VERIFY)/cases/scan_cut.v && { echo "scan_cut changed nothing"; exit 1; } || true
	bash tools/verify/expect_failure.sh $(VERIFY)/cases/scan-bank.log 'FAIL  chain [01] .*reaches no scan input' \
		-- bash tools/verify/scan.sh $(VERIFY)/cases/scan-bank bpu_bank 2 "$(VERIFY_LIBS)" "$(SIM_MODELS)" \
		$(VERIFY)/cases/scan_cut.v

reset-xcheck-case:
	bash tools/verify/expect_failure.sh $(VERIFY)/cases/reset-xcheck.log 'FAIL  fetch_ready: unknown' \
		-- bash tools/verify/reset.sh $(VERIFY)/cases/reset-xcheck $(RESET_SEED) $(CASES)/reset_xcheck/initialized_reset.patch \
		"$(SIM_MODELS)" $(VERIFY_TOP_RTL)

check-vt-case:
	bash tools/verify/expect_failure.sh $(VERIFY)/cases/check-vt.log 'FAIL  bank: SLVT 60.0% of 5 cells' \
		-- python3 scripts/check_vt.py --level bank bpu_bank $(CASES)/vt_share/slvt_bank.v --macros fakeram_256x64

flat-timing-case:
	bash tools/verify/expect_failure.sh $(VERIFY)/cases/flat-timing.log 'FAIL  setup/func/SS/top: worst slack -' \
		'FAIL  setup/shift/FF/bank: worst slack -' -- bash -c '$(call flat_timing,$(VERIFY)/cases/flat-timing,func shift,$(CASES)/flat_timing/tight_uncertainty.sdc); $(call judge_timing,$(VERIFY)/cases/flat-timing)'
	bash tools/verify/expect_failure.sh $(VERIFY)/cases/flat-timing-port.log \
		'FAIL  setup/func/SS/output: worst slack -[0-9.]+ ps, .* to axi_phase$$' 'PASS  setup/func/SS/top: ' \
		-- bash -c '$(call flat_timing,$(VERIFY)/cases/flat-timing-port,func shift,$(CASES)/flat_timing/tight_axi_phase.sdc); $(call judge_timing,$(VERIFY)/cases/flat-timing-port)'

sensor-check-case:
	bash tools/verify/expect_failure.sh $(VERIFY)/cases/sensor-check-pins.log \
		'FAIL  drop/VDD \[$(CASES)/sensor_drop/no_pin_node\]: no node on the M4 pin shapes of u_sensor' \
		'FAIL  drop/VSS \[$(CASES)/sensor_drop/no_pin_node\]: no node on the M4 pin shapes of u_sensor' \
		-- $(call check_sensor,$(CASES)/sensor_drop/no_pin_node)
	bash tools/verify/expect_failure.sh $(VERIFY)/cases/sensor-check.log \
		'FAIL  drop/VDD \[$(CASES)/sensor_drop/over_limit\]: 9.10 mV' \
		'PASS  drop/VSS \[$(CASES)/sensor_drop/over_limit\]: 2.10 mV' 'FAIL  mesh/VDD' 'FAIL  stack/VDD' \
		'FAIL  config/setup/SS' 'FAIL  alarm/setup/FF' \
		-- bash -c '$(call flat_timing,$(VERIFY)/cases/sensor-check,func,$(CASES)/flat_timing/tight_uncertainty.sdc); $(call check_sensor,$(CASES)/sensor_drop/over_limit,--timing $(VERIFY)/cases/sensor-check)'
