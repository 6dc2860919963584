DESIGN := ssbv
TOP := ssbv

# The level that make builds: the block, the three-lane derivative with
# make LEVEL=ssbv_lanes3 or the fast grade with make LEVEL=ssbv_fast, each in a
# folder of its own
LEVEL ?= $(DESIGN)
BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

include tools/tools.mk
include tools/hooks.mk

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The design file: the block's, or the one that a derivative's rules write
# from the released sources and its patches
DESIGN_FILE := design.json
ifneq ($(LEVEL),$(DESIGN))
include derivative.mk
else
include flow/ssbv.mk
LEVEL_MK := flow/ssbv.mk
endif

design_key = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_FILE) $(1) 2> /dev/null)
RTL_FILES := $(call design_key,files)
RTL_INCLUDES := $(call design_key,inc)
RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(DESIGN_FILE) 2> /dev/null)

# The lane count has one source, the design file's define SSBV_LANES; without
# it the block has the planned nine lanes. The flow's scripts read it for the
# macro count and the bank rows.
ifeq ($(origin LANES),command line)
$(error LANES comes from the design file's define SSBV_LANES; build the derivative with LEVEL=ssbv_lanes3)
endif
LANES := $(or $(patsubst SSBV_LANES=%,%,$(filter SSBV_LANES=%,$(RTL_DEFINES))),9)

# Constraints: the block's, or a level's own folder that names its clocks
SDC_DIR ?= constraints
SYNTH_SDC := $(SDC_DIR)/ssbv_func.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc $(SDC_DIR)/*.sdc))

export TOP LEVEL LANES BUILD PLATFORM_DIR SRAM_DIR MACROS THREADS SYNTH_EFFORT SYNTH_SDC SDC_DIR RTL_FILES RTL_INCLUDES RTL_DEFINES
export DESIGN_JSON := $(DESIGN_FILE)
export SYNTH_DIR := $(BUILD)

.PHONY: synth floorplan pdn place cts route finish gds views handoff check-floorplan check-floorplan-selftest early pictures clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb $(BUILD)/4_place.png
cts: $(BUILD)/5_cts.odb $(BUILD)/5_cts.png
route: $(BUILD)/6_route.odb $(BUILD)/6_route_congestion.png
finish: $(BUILD)/6_final.odb $(BUILD)/6_final.png $(BUILD)/6_final_units.png
gds: $(BUILD)/6_final.gds

# A level may wrap the placement steps in a script of its own
PLACE_SCRIPT ?= flow/place.tcl

# Stages are redone when the content of their inputs changes. Each stamp holds
# the checksums of a stage's inputs and, for the layout stages, the values of
# the settings that reach them from the environment, and is rewritten only
# when they differ.
LAYOUT_SETTINGS := THREADS RELEASED_DIE PIN_ORDER CTS_NO_INVERTERS CTS_BUFFER_DISTANCE BANK_CLOCK_LEAD ROUTE_SETUP_MARGIN
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@sha256sum $(1) > $@.new
	@for name in $(2); do echo "setting $$name=$$(printenv $$name || echo '(unset)')"; done >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

$(STAMPS)/synth: FORCE
	$(call stamp,$(DESIGN_FILE) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk)

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(SDC_FILES) flow/setup.tcl flow/via_resistance.tcl flow/floorplan.tcl flow/regions.tcl flow/plan_$(LEVEL).tcl tools/tools.mk $(LEVEL_MK) $(PIN_ORDER),$(LAYOUT_SETTINGS))

$(STAMPS)/pdn: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/via_resistance.tcl flow/pdn.tcl flow/grade.tcl tools/tools.mk $(LEVEL_MK),$(LAYOUT_SETTINGS))

$(STAMPS)/place: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/setup.tcl flow/via_resistance.tcl flow/place.tcl flow/regions.tcl flow/plan_$(LEVEL).tcl flow/seed_units.tcl flow/scan_stitch.tcl flow/scan_trace.tcl flow/unit_paths.tcl flow/unit_map.tcl tools/tools.mk $(LEVEL_MK) $(filter-out flow/place.tcl,$(PLACE_SCRIPT)),$(LAYOUT_SETTINGS))

$(STAMPS)/cts: $(BUILD)/4_place.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/corners.tcl flow/via_resistance.tcl flow/cts.tcl flow/bank_clock.tcl flow/grade.tcl flow/clock_nets.tcl flow/clock_report.tcl flow/stage_report.tcl tools/tools.mk $(LEVEL_MK),$(LAYOUT_SETTINGS))

$(STAMPS)/route: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/corners.tcl flow/via_resistance.tcl flow/route.tcl flow/route_layers.tcl flow/clock_nets.tcl tools/route_repair.tcl tools/trunk_layers.tcl tools/hooks.mk flow/clock_report.tcl flow/stage_report.tcl tools/tools.mk $(LEVEL_MK),$(LAYOUT_SETTINGS))

$(STAMPS)/finish: $(BUILD)/6_route.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/corners.tcl flow/via_resistance.tcl flow/finish.tcl flow/clock_report.tcl flow/stage_report.tcl tools/tools.mk $(LEVEL_MK),$(LAYOUT_SETTINGS))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	tclsh scripts/unit_cells.tcl $@ $(SLOW_LIB) > $(BUILD)/synth_unit_cells.txt
	@grep FLOW-040 $(LOGS)/synth.log
	@cat $(BUILD)/synth_unit_cells.txt

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(PNR_RUN) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; exit 1)
	@grep -E "^(outline|floorplan):" $(LOGS)/floorplan.log

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(PNR_RUN) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || (tail -20 $(LOGS)/pdn.log; exit 1)

$(BUILD)/4_place.odb: $(STAMPS)/place
	$(PNR_RUN) $(PLACE_SCRIPT) > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; exit 1)
	@grep -E "^(scan|port_buffers|worst slack|tns)" $(LOGS)/place.log

$(BUILD)/5_cts.odb: $(STAMPS)/cts
	$(PNR_RUN) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; exit 1)
	@grep -E "^(clock|worst slack|tns|limits)" $(LOGS)/cts.log

$(BUILD)/6_route.odb: $(STAMPS)/route
	$(PNR_RUN) flow/route.tcl > $(LOGS)/route.log 2>&1 || (tail -20 $(LOGS)/route.log; exit 1)
	@grep -E "^(clock|worst slack|tns|limits)|GRT-9010|GRT-0119|Number of violations = |ANT-000" $(LOGS)/route.log | tail -20

$(BUILD)/6_final.odb: $(STAMPS)/finish
	$(PNR_RUN) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || (tail -20 $(LOGS)/finish.log; exit 1)
	@grep -E "^(clock|worst slack|tns|limits)|ANT-000" $(LOGS)/finish.log

# GDS from the final DEF with the kit's cell and SRAM layouts
PYTHON ?= $(or $(PYTHON_EXE),python3)
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --top $(TOP) --tech $(PLATFORM_DIR)/sg13g2.lyt \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACROS:%=$(SRAM_DIR)/lef/%.lef) \
		--gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(MACROS:%=$(SRAM_DIR)/gds/%.gds) \
		--allow-empty RM_IHPSG13_1P_BITKIT_ \
		$(BUILD)/6_final.def $@ > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	@tail -1 $(LOGS)/gds.log

include handoff.mk
include eco.mk

# Overfull gcells of the global route over the die and its macros
$(BUILD)/6_route_congestion.png: $(BUILD)/6_route.odb flow/congestion_map.py
	python3 flow/congestion_map.py --def $(BUILD)/5_cts.def --lef $(MACROS:%=$(SRAM_DIR)/lef/%.lef) \
		--report $(BUILD)/6_route_congestion.rpt --log $(LOGS)/route.log $@

# Layout pictures
$(BUILD)/%.png: $(BUILD)/%.odb
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ PICTURE_RESOLUTION=3 \
		$(VIEWER_RUN) flow/picture.tcl > $(LOGS)/$*_picture.log 2>&1 || (tail -20 $(LOGS)/$*_picture.log; exit 1)

# Final layout by unit, with the pins
$(BUILD)/6_final_units.png: $(BUILD)/6_final.odb flow/layout_picture.tcl flow/unit_map.tcl
	$(PNR_RUN) flow/layout_picture.tcl > $(LOGS)/6_final_units.log 2>&1 || (tail -20 $(LOGS)/6_final_units.log; exit 1)

# Own check of the placed design against the floorplan and scan targets
check-floorplan: $(BUILD)/4_place.odb $(BUILD)/2_floorplan.odb
	$(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL|check)" $(LOGS)/check_floorplan.log; exit $$status

# Self-test of the level's outline bound, ring fit and macro count: the
# floorplan check on a placed layout without one bank, with a core narrower
# than the ring, and against a limits file with a bound below the die; the
# routed-layout check on the final layout without one bank
FLOORPLAN_SELFTEST := $(BUILD)/checks/floorplan_selftest
define expect_miss
	@grep -E "^check $(2) +MISS" $(FLOORPLAN_SELFTEST)/$(1).log \
		|| (echo "FAIL selftest $(1): no MISS for $(2)"; tail -5 $(FLOORPLAN_SELFTEST)/$(1).log; exit 1)
	@if ! tail -1 $(FLOORPLAN_SELFTEST)/$(1).log | grep -q "^FAIL"; then echo "FAIL selftest $(1): no FAIL verdict"; exit 1; fi
endef
check-floorplan-selftest: private THREADS = 4
check-floorplan-selftest: $(BUILD)/4_place.odb $(BUILD)/2_floorplan.odb $(BUILD)/6_final.odb
	@rm -rf $(FLOORPLAN_SELFTEST) && mkdir -p $(FLOORPLAN_SELFTEST)
	@for kind in macro core; do \
		CHECK_ODB=$(BUILD)/4_place.odb BAD_KIND=$$kind BAD_ODB=$(FLOORPLAN_SELFTEST)/$$kind.odb \
			$(PNR_RUN) scripts/bad_floorplan.tcl > $(FLOORPLAN_SELFTEST)/bad_$$kind.log 2>&1 \
			|| { echo "FAIL selftest: no bad layout $$kind"; tail -3 $(FLOORPLAN_SELFTEST)/bad_$$kind.log; exit 1; }; \
		tail -1 $(FLOORPLAN_SELFTEST)/bad_$$kind.log; \
	done
	@CHECK_ODB=$(BUILD)/6_final.odb BAD_KIND=macro BAD_ODB=$(FLOORPLAN_SELFTEST)/routed_macro.odb \
		$(PNR_RUN) scripts/bad_floorplan.tcl > $(FLOORPLAN_SELFTEST)/bad_routed_macro.log 2>&1 \
		|| { echo "FAIL selftest: no bad routed layout"; tail -3 $(FLOORPLAN_SELFTEST)/bad_routed_macro.log; exit 1; }
	@sed -E '/figure = "die_area_um2"/,/^max/ s/^max = .*/max = 1000000/' signoff/$(LEVEL).limits.toml > $(FLOORPLAN_SELFTEST)/limits.toml
	@grep -q "^max = 1000000$$" $(FLOORPLAN_SELFTEST)/limits.toml || (echo "FAIL selftest: no bad limits file"; exit 1)
	@CHECK_PLACED=$(FLOORPLAN_SELFTEST)/macro.odb $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOORPLAN_SELFTEST)/floorplan_macro.log 2>&1 || true
	$(call expect_miss,floorplan_macro,macro_count)
	@CHECK_PLACED=$(FLOORPLAN_SELFTEST)/core.odb $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOORPLAN_SELFTEST)/floorplan_core.log 2>&1 || true
	$(call expect_miss,floorplan_core,ring_fit)
	@CHECK_LIMITS=$(FLOORPLAN_SELFTEST)/limits.toml $(PNR_RUN) scripts/check_floorplan.tcl > $(FLOORPLAN_SELFTEST)/floorplan_limits.log 2>&1 || true
	$(call expect_miss,floorplan_limits,outline_area)
	@CHECK_ROUTED=$(FLOORPLAN_SELFTEST)/routed_macro.odb CHECK_MODE=func $(PNR_RUN) scripts/check_route.tcl > $(FLOORPLAN_SELFTEST)/route_macro.log 2>&1 || true
	$(call expect_miss,route_macro,macros)
	@echo "PASS check-floorplan-selftest: the macro count, ring fit and outline bound of $(LEVEL) each fail on a bad input"

# Constraints and taps against the locked limits, on the placed layout
early: $(BUILD)/4_place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/4_place.def

clean:
	rm -rf $(BUILD)

FORCE:

# Own checks of the block beside the flow
-include checks.mk
-include ci.mk
-include layout_checks.mk
