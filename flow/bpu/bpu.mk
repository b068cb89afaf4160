# Top layout targets

TOP_FLOW := flow/bpu
TOP_COMMON := $(TOP_FLOW)/settings.tcl
SENSOR_VIEWS := views/droop_sensor.lef views/droop_sensor_ss.lib views/droop_sensor_tt.lib views/droop_sensor_ff.lib

.PHONY: sensor-views floorplan-top power-grid-top place-top check-floorplan-top check-floorplan-cases \
	sources-top early-top clean-top

# Sensor views, written from the specification's figures
sensor-views:
	python3 scripts/sensor_views.py --out views

# The bank's views, or stand-ins named by BANK_LEF and BANK_LIB before they exist
ifdef BANK_LEF
TOP_BANK_KEY := $(call content_key,$(BANK_LEF) $(BANK_LIB),stand-in)
TOP_BANK_STEP :=
TOP_BANK_ENV := BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB)
else
TOP_BANK_KEY := $(VIEWS_BANK_KEY)
TOP_BANK_STEP := $(VIEWS_BANK)
TOP_BANK_ENV :=
endif

# Top floorplan: outline, banks, sensor, blockages, taps, pins and scan flops
FLOORPLAN_TOP_KEY := $(call content_key,$(TOP_COMMON) $(TOP_SDC_FILES) $(SENSOR_VIEWS) \
	$(addprefix $(TOP_FLOW)/,floorplan.tcl pins.tcl) $(BANK_FLOW)/scan.tcl,$(SYNTH_TOP_KEY) $(TOP_BANK_KEY))
FLOORPLAN_TOP := $(STAMPS)/floorplan-top-$(FLOORPLAN_TOP_KEY)
floorplan-top: $(FLOORPLAN_TOP)
$(FLOORPLAN_TOP): $(SYNTH_TOP) $(TOP_BANK_STEP)
	@rm -f $(STAMPS)/floorplan-top-*
	@mkdir -p $(TOP)/logs
	$(call logged,$(TOP_BANK_ENV) $(LAYOUT) $(TOP_FLOW)/floorplan.tcl,$(TOP)/logs/1_floorplan.log)
	touch $@

# Top power grid and the bump feed points
POWER_GRID_TOP_KEY := $(call content_key,$(TOP_COMMON) $(TOP_FLOW)/power_grid.tcl,$(FLOORPLAN_TOP_KEY))
POWER_GRID_TOP := $(STAMPS)/power-grid-top-$(POWER_GRID_TOP_KEY)
power-grid-top: $(POWER_GRID_TOP)
$(POWER_GRID_TOP): $(FLOORPLAN_TOP)
	@rm -f $(STAMPS)/power-grid-top-*
	$(call logged,$(TOP_BANK_ENV) $(LAYOUT) $(TOP_FLOW)/power_grid.tcl,$(TOP)/logs/2_power_grid.log)
	touch $@

# Top placement with scan stitching, and its pictures
PLACE_TOP_KEY := $(call content_key,$(TOP_COMMON) $(TOP_SDC_FILES) $(addprefix $(TOP_FLOW)/,place.tcl pins.tcl \
	scan.tcl picture.tcl) $(addprefix $(BANK_FLOW)/,scan.tcl report.tcl),$(POWER_GRID_TOP_KEY))
PLACE_TOP := $(STAMPS)/place-top-$(PLACE_TOP_KEY)
place-top: $(PLACE_TOP)
$(PLACE_TOP): $(POWER_GRID_TOP)
	@rm -f $(STAMPS)/place-top-*
	$(call logged,$(TOP_BANK_ENV) $(LAYOUT) $(TOP_FLOW)/place.tcl,$(TOP)/logs/3_place.log)
	PICTURE_STAGE=4_detail_place QT_QPA_PLATFORM=offscreen $(TOP_BANK_ENV) $(OPENROAD) -exit $(TOP_FLOW)/picture.tcl \
		2>&1 | tee $(TOP)/logs/picture.log
	touch $@

# Floorplan and scan targets of the placed top, and the check's own bad cases
check-floorplan-top: $(PLACE_TOP)
	$(TOP_BANK_ENV) $(OPENROAD) -exit -no_init -python scripts/check_floorplan.py --level top \
		--def $(TOP)/4_detail_place.def

check-floorplan-cases:
	bash tests/check_floorplan_cases.sh

# Copy the feed points of the bumps into the sign-off configuration
sources-top: $(POWER_GRID_TOP)
	python3 scripts/power_sources.py $(TOP)/power_sources.toml signoff/bpu.toml

# Sign-off's early checks on the placed top
early-top: $(PLACE_TOP)
	$(SIGNOFF) run signoff/bpu.toml --early $(TOP)/4_detail_place.def --out build/signoff-early-top \
		2>&1 | tee $(TOP)/logs/early.log

clean-top:
	rm -rf $(addprefix $(TOP)/,1_* 2_* 3_* 4_* reports logs/[1-4]_* power_sources.toml) \
		$(addprefix $(STAMPS)/,floorplan-top-* power-grid-top-* place-top-*)
