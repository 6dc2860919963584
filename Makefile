DESIGN := ssbv
TOP := ssbv
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

design_key = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json")).get(sys.argv[1]) or []))' $(1))
RTL_FILES := $(call design_key,files)
RTL_INCLUDES := $(call design_key,inc)

SYNTH_SDC := constraints/ssbv_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

export TOP BUILD PLATFORM_DIR SRAM_DIR MACROS THREADS SYNTH_EFFORT SYNTH_SDC RTL_FILES RTL_INCLUDES
export SYNTH_DIR := $(BUILD)

.PHONY: synth floorplan pdn place check-floorplan early pictures clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb $(BUILD)/4_place.png

# Stages are redone when the content of their inputs changes. Each stamp holds
# the checksums of a stage's inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

$(STAMPS)/synth: FORCE
	$(call stamp,design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk)

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl flow/regions.tcl tools/tools.mk)

$(STAMPS)/pdn: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/pdn.tcl flow/grade.tcl tools/tools.mk)

$(STAMPS)/place: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$< $(SDC_FILES) flow/setup.tcl flow/place.tcl flow/regions.tcl flow/seed_units.tcl flow/scan_stitch.tcl flow/scan_trace.tcl flow/unit_paths.tcl flow/unit_map.tcl tools/tools.mk)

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
	$(PNR_RUN) flow/place.tcl > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; exit 1)
	@grep -E "^(scan|worst slack|tns)" $(LOGS)/place.log

# Layout pictures
$(BUILD)/%.png: $(BUILD)/%.odb
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ PICTURE_RESOLUTION=3 \
		$(VIEWER_RUN) flow/picture.tcl > $(LOGS)/$*_picture.log 2>&1 || (tail -20 $(LOGS)/$*_picture.log; exit 1)

# Own check of the placed design against the floorplan and scan targets
check-floorplan: $(BUILD)/4_place.odb $(BUILD)/2_floorplan.odb
	$(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL|check)" $(LOGS)/check_floorplan.log; exit $$status

# Constraints and taps against the locked limits, on the placed layout
early: $(BUILD)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/4_place.def

clean:
	rm -rf $(BUILD)

FORCE:

# Own checks of the block beside the flow
-include checks.mk
-include ci.mk
