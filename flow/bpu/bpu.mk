# Top layout targets

TOP_FLOW := flow/bpu
TOP_COMMON := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/report.tcl $(TOP_FLOW)/hold_margins.tcl
SENSOR_VIEWS := views/droop_sensor.lef views/droop_sensor_ss.lib views/droop_sensor_tt.lib views/droop_sensor_ff.lib
BANK_GDS ?= $(BANK)/6_final.gds

.PHONY: sensor-views fresh-sensor-views floorplan-top power-grid-top place-top clock-tree-top global-route-top \
	detail-route-top hold-top final-top gds-top check-floorplan-top check-floorplan-cases sources-top early-top signoff-top signoff-top-900 clean-top

# Sensor views, written from the specification's figures
sensor-views:
	python3 scripts/sensor_views.py --out views

# Fresh copies by the same generator, which the sign-off compares with the committed views
fresh-sensor-views:
	python3 scripts/sensor_views.py --out build/sensor-views

# The bank's views, or stand-ins in the folder BANK_VIEWS before they exist
ifdef BANK_VIEWS
TOP_BANK_KEY := $(call content_key,$(addprefix $(BANK_VIEWS)/,bpu_bank.lef bpu_bank_ss.lib bpu_bank_tt.lib \
	bpu_bank_ff.lib),stand-in)
TOP_BANK_STEP :=
TOP_BANK_ENV := BANK_VIEWS=$(BANK_VIEWS)
TOP_BANK_GDS_KEY := $(call content_key,$(BANK_GDS),stand-in)
TOP_BANK_GDS_STEP :=
TOP_SIGNOFF_VARS := -D bank_views=$(BANK_VIEWS) -D bank_gds=$(BANK_GDS)
else
TOP_BANK_KEY := $(VIEWS_BANK_KEY)
TOP_BANK_STEP := $(VIEWS_BANK)
TOP_BANK_ENV :=
TOP_BANK_GDS_KEY := $(GDS_BANK_KEY)
TOP_BANK_GDS_STEP := $(GDS_BANK)
TOP_SIGNOFF_VARS :=
endif

# Run one stage script of the top in the layout tool
top_stage = $(call logged,$(TOP_BANK_ENV) $(LAYOUT) $(TOP_FLOW)/$(1),$(TOP)/logs/$(2).log)

# Top floorplan: outline, banks, sensor, blockages, taps, pins and scan flops
FLOORPLAN_TOP_KEY := $(call content_key,$(TOP_COMMON) $(TOP_SDC_FILES) $(SENSOR_VIEWS) \
	$(addprefix $(TOP_FLOW)/,floorplan.tcl pins.tcl) $(BANK_FLOW)/scan.tcl $(BANK_FLOW)/spares.tcl,$(SYNTH_TOP_KEY) $(TOP_BANK_KEY))
FLOORPLAN_TOP := $(STAMPS)/floorplan-top-$(FLOORPLAN_TOP_KEY)
floorplan-top: $(FLOORPLAN_TOP)
$(FLOORPLAN_TOP): $(SYNTH_TOP) $(TOP_BANK_STEP)
	@rm -f $(STAMPS)/floorplan-top-*
	@mkdir -p $(TOP)/logs
	$(call top_stage,floorplan.tcl,1_floorplan)
	touch $@

# Top power grid and the bump feed points
POWER_GRID_TOP_KEY := $(call content_key,$(TOP_COMMON) $(TOP_FLOW)/power_grid.tcl,$(FLOORPLAN_TOP_KEY))
POWER_GRID_TOP := $(STAMPS)/power-grid-top-$(POWER_GRID_TOP_KEY)
power-grid-top: $(POWER_GRID_TOP)
$(POWER_GRID_TOP): $(FLOORPLAN_TOP)
	@rm -f $(STAMPS)/power-grid-top-*
	$(call top_stage,power_grid.tcl,2_power_grid)
	touch $@

# Top placement with scan stitching, and its pictures
PLACE_TOP_KEY := $(call content_key,$(TOP_COMMON) $(addprefix $(TOP_FLOW)/,place.tcl pins.tcl scan.tcl picture.tcl) \
	$(BANK_FLOW)/scan.tcl,$(POWER_GRID_TOP_KEY))
PLACE_TOP := $(STAMPS)/place-top-$(PLACE_TOP_KEY)
place-top: $(PLACE_TOP)
$(PLACE_TOP): $(POWER_GRID_TOP)
	@rm -f $(STAMPS)/place-top-*
	$(call top_stage,place.tcl,3_place)
	PICTURE_STAGE=4_detail_place QT_QPA_PLATFORM=offscreen $(TOP_BANK_ENV) $(OPENROAD) -exit $(TOP_FLOW)/picture.tcl \
		2>&1 | tee $(TOP)/logs/picture.log
	touch $@

# Clock tree, timing repair after it and hold repair
CLOCK_TREE_TOP_KEY := $(call content_key,$(TOP_COMMON) $(TOP_FLOW)/clock_tree.tcl $(BANK_FLOW)/scan.tcl $(BANK_FLOW)/spares.tcl,$(PLACE_TOP_KEY))
CLOCK_TREE_TOP := $(STAMPS)/clock-tree-top-$(CLOCK_TREE_TOP_KEY)
clock-tree-top: $(CLOCK_TREE_TOP)
$(CLOCK_TREE_TOP): $(PLACE_TOP)
	@rm -f $(STAMPS)/clock-tree-top-*
	$(call top_stage,clock_tree.tcl,5_clock_tree)
	touch $@

# Global route and the repair on its wires
GLOBAL_ROUTE_TOP_KEY := $(call content_key,$(TOP_COMMON) $(TOP_FLOW)/global_route.tcl,$(CLOCK_TREE_TOP_KEY))
GLOBAL_ROUTE_TOP := $(STAMPS)/global-route-top-$(GLOBAL_ROUTE_TOP_KEY)
global-route-top: $(GLOBAL_ROUTE_TOP)
$(GLOBAL_ROUTE_TOP): $(CLOCK_TREE_TOP)
	@rm -f $(STAMPS)/global-route-top-*
	$(call top_stage,global_route.tcl,6_global_route)
	touch $@

# Detailed route
DETAIL_ROUTE_TOP_KEY := $(call content_key,$(TOP_COMMON) $(TOP_FLOW)/detail_route.tcl,$(GLOBAL_ROUTE_TOP_KEY))
DETAIL_ROUTE_TOP := $(STAMPS)/detail-route-top-$(DETAIL_ROUTE_TOP_KEY)
detail-route-top: $(DETAIL_ROUTE_TOP)
$(DETAIL_ROUTE_TOP): $(GLOBAL_ROUTE_TOP)
	@rm -f $(STAMPS)/detail-route-top-*
	$(call top_stage,detail_route.tcl,7_detail_route)
	touch $@

# Hold repair on the extracted routed wires at the fast corner, and those nets routed again
HOLD_TOP_KEY := $(call content_key,$(TOP_COMMON) $(TOP_FLOW)/hold.tcl,$(DETAIL_ROUTE_TOP_KEY))
HOLD_TOP := $(STAMPS)/hold-top-$(HOLD_TOP_KEY)
hold-top: $(HOLD_TOP)
$(HOLD_TOP): $(DETAIL_ROUTE_TOP)
	@rm -f $(STAMPS)/hold-top-*
	$(call top_stage,hold.tcl,7_hold)
	touch $@

# Fill, antenna and wiring checks, final netlist and the layout picture
FINAL_TOP_KEY := $(call content_key,$(TOP_COMMON) $(addprefix $(TOP_FLOW)/,final.tcl picture.tcl),$(HOLD_TOP_KEY))
FINAL_TOP := $(STAMPS)/final-top-$(FINAL_TOP_KEY)
final-top: $(FINAL_TOP)
$(FINAL_TOP): $(HOLD_TOP)
	@rm -f $(STAMPS)/final-top-*
	$(call top_stage,final.tcl,8_final)
	PICTURE_STAGE=8_final QT_QPA_PLATFORM=offscreen $(TOP_BANK_ENV) $(OPENROAD) -exit $(TOP_FLOW)/picture.tcl \
		2>&1 | tee $(TOP)/logs/picture_final.log
	touch $@

# The top's GDS, merged with the cells' and the bank's
GDS_TOP_KEY := $(call content_key,$(TOP_FLOW)/merge_gds.py,$(FINAL_TOP_KEY) $(TOP_BANK_GDS_KEY))
GDS_TOP := $(STAMPS)/gds-top-$(GDS_TOP_KEY)
gds-top: $(GDS_TOP)
$(GDS_TOP): $(FINAL_TOP) $(TOP_BANK_GDS_STEP)
	@rm -f $(STAMPS)/gds-top-*
	@test -f $(BANK_GDS) || { echo "gds-top: the bank's $(BANK_GDS) does not exist yet"; exit 1; }
	$(call logged,$(TOP_BANK_ENV) BANK_GDS=$(BANK_GDS) $(KLAYOUT) -zz -r $(TOP_FLOW)/merge_gds.py,$(TOP)/logs/9_gds.log)
	touch $@

# Floorplan, routing and scan targets of the placed or finished top, and the check's own bad cases
TOP_CHECKED_DEF ?= $(TOP)/4_detail_place.def
check-floorplan-top: $(PLACE_TOP)
	$(TOP_BANK_ENV) $(OPENROAD) -exit -no_init -python scripts/check_floorplan.py --level top --def $(TOP_CHECKED_DEF)

check-floorplan-cases:
	bash tests/check_floorplan_cases.sh

# Copy the feed points of the bumps into the sign-off configuration
sources-top: $(POWER_GRID_TOP)
	python3 scripts/power_sources.py $(TOP)/power_sources.toml signoff/bpu_common.toml

# Sign-off's early checks on the placed top
early-top: $(PLACE_TOP)
	$(SIGNOFF) run signoff/bpu.toml $(TOP_SIGNOFF_VARS) --early $(TOP)/4_detail_place.def --out build/signoff-early-top \
		2>&1 | tee $(TOP)/logs/early.log

# The whole sign-off of the finished top; one such run at a time on a machine
SIGNOFF_TOP_OUT ?= build/signoff-top
signoff-top: $(GDS_TOP) fresh-sensor-views
	python3 scripts/power_sources.py --check $(TOP)/power_sources.toml signoff/bpu_common.toml
	$(SIGNOFF) run signoff/bpu.toml $(TOP_SIGNOFF_VARS) $(SIGNOFF_ARGS) --out $(SIGNOFF_TOP_OUT) 2>&1 | tee $(TOP)/logs/signoff.log

# The same top at the 900 MHz grade, after the bank's 900 MHz run, whose verdict and power it takes
SIGNOFF_TOP_900_OUT ?= build/signoff-top-900
signoff-top-900: $(GDS_TOP) fresh-sensor-views
	python3 scripts/power_sources.py --check $(TOP)/power_sources.toml signoff/bpu_common.toml
	$(SIGNOFF) run signoff/bpu_900.toml $(TOP_SIGNOFF_VARS) $(SIGNOFF_ARGS) --out $(SIGNOFF_TOP_900_OUT) 2>&1 | tee $(TOP)/logs/signoff_900.log

clean-top:
	rm -rf $(addprefix $(TOP)/,[1-9]_* reports logs/[1-9]_* power_sources.toml) \
		$(addprefix $(STAMPS)/,floorplan-top-* power-grid-top-* place-top-* clock-tree-top-* global-route-top-* \
		detail-route-top-* hold-top-* final-top-* gds-top-*)
