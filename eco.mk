# Functional ECO eco1 on the released layout: the patch under eco/eco1 is
# applied to a copy of the RTL, testbench and model, the copy is synthesized
# with the release's script, and one stage edits the released final database
# into build/ssbv_eco1.
include tools/eco_tools.mk

ECO := eco1
ECO_BUILD := build/$(DESIGN)_$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/$(ECO)/$(ECO).patch
ECO_DESIGN := $(ECO_BUILD)/design.json
RELEASE_BUILD := build/$(DESIGN)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs

.PHONY: eco eco-src eco-synth eco-gds

eco: $(ECO_BUILD)/6_final.gds
eco-src: $(ECO_DESIGN)
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_STAMPS)/src: FORCE
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	@sha256sum $(ECO_PATCH) design.json $$(git ls-files rtl model tb tests) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# The patched copy, and its design file with paths from the project's root
$(ECO_DESIGN): $(ECO_STAMPS)/src scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl model tb tests $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

$(ECO_STAMPS)/synth: $(ECO_DESIGN) FORCE
	@sha256sum $(ECO_DESIGN) $(ECO_SRC)/rtl/*.sv $(SDC_FILES) tools/synth.tcl tools/tools.mk tools/eco_tools.mk > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Patched synthesis with the release's script and settings
$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth
	RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))" \
		SYNTH_DIR=$(ECO_BUILD) BUILD=$(ECO_BUILD) $(ECO_SYNTH_RUN) > $(ECO_LOGS)/synth.log 2>&1 \
		|| (tail -20 $(ECO_LOGS)/synth.log; exit 1)
	tclsh scripts/unit_cells.tcl $@ $(SLOW_LIB) > $(ECO_BUILD)/synth_unit_cells.txt

# Register-by-register comparison with the released synthesis, and the cones
# to copy into the released layout
$(ECO_STAMPS)/plan: $(ECO_BUILD)/1_synth.v $(RELEASE_BUILD)/6_final.odb FORCE
	@sha256sum $(ECO_BUILD)/1_synth.v $(RELEASE_BUILD)/1_synth.v $(RELEASE_BUILD)/6_final.v flow/eco_plan.py tools/cone_proof.py > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO_BUILD)/eco_plan.tcl: $(ECO_STAMPS)/plan
	@mkdir -p $(ECO_BUILD)/plan
	python3 flow/eco_plan.py --released $(RELEASE_BUILD)/1_synth.v --patched $(ECO_BUILD)/1_synth.v \
		--layout $(RELEASE_BUILD)/6_final.v --prefix $(ECO) --work $(ECO_BUILD)/plan \
		--liberty $(SLOW_LIB) --tcl $@ --report $(ECO_BUILD)/eco_plan.rpt > $(ECO_LOGS)/plan.log 2>&1 \
		|| (tail -20 $(ECO_LOGS)/plan.log; exit 1)
	@grep -E "^(registers|cone)" $(ECO_BUILD)/eco_plan.rpt

# The ECO stage on the released final database
$(ECO_STAMPS)/eco: $(ECO_BUILD)/eco_plan.tcl FORCE
	@sha256sum $< $(RELEASE_BUILD)/6_final.odb $(SDC_FILES) flow/eco.tcl flow/corners.tcl flow/scan_trace.tcl flow/clock_nets.tcl \
		flow/route_layers.tcl flow/via_resistance.tcl flow/stage_report.tcl flow/clock_report.tcl \
		tools/trunk_layers.tcl tools/tools.mk > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/eco
	ECO=$(ECO) RELEASE_BUILD=$(RELEASE_BUILD) BUILD=$(ECO_BUILD) \
		$(PNR_RUN) flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 || (tail -20 $(ECO_LOGS)/eco.log; exit 1)
	@grep -E "^(eco:|worst slack|tns|limits)|ANT-000|Number of violations = " $(ECO_LOGS)/eco.log

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --top $(TOP) --tech $(PLATFORM_DIR)/sg13g2.lyt \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACROS:%=$(SRAM_DIR)/lef/%.lef) \
		--gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(MACROS:%=$(SRAM_DIR)/gds/%.gds) \
		--allow-empty RM_IHPSG13_1P_BITKIT_ \
		$(ECO_BUILD)/6_final.def $@ > $(ECO_LOGS)/gds.log 2>&1 || (tail -20 $(ECO_LOGS)/gds.log; exit 1)
	@tail -1 $(ECO_LOGS)/gds.log

# Own checks of the ECO layout, with the same scripts as the block's
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_NETLIST := $(ECO_CHECKS)/netlist/6_final.v
CROSS_HOLD_ALLOWANCE ?= 0.10
export CROSS_HOLD_ALLOWANCE

.PHONY: eco-checks eco-check-floorplan eco-check-route eco-layout-checks eco-cross-hold eco-cross-hold-selftest \
	eco-equiv eco-scan-shift eco-four-state eco-check-current

eco-checks: eco-simulation eco-simulation-selftest eco-check-floorplan eco-check-route eco-layout-checks \
	eco-cross-hold eco-cross-hold-selftest eco-equiv eco-scan-shift eco-four-state

# Floorplan and scan targets on the ECO layout, against the released floorplan
eco-check-floorplan: $(ECO_BUILD)/6_final.odb
	@mkdir -p $(ECO_CHECKS)
	@BUILD=$(ECO_BUILD) CHECK_PLACED=$< CHECK_FLOORPLAN=$(RELEASE_BUILD)/2_floorplan.def \
		$(PNR_RUN) scripts/check_floorplan.tcl > $(ECO_CHECKS)/check_floorplan.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL|check)" $(ECO_CHECKS)/check_floorplan.log; exit $$status

eco-check-route: $(ECO_BUILD)/6_final.odb
	@mkdir -p $(ECO_CHECKS)
	@status=0; for mode in func shift; do \
		BUILD=$(ECO_BUILD) CHECK_ROUTED=$< CHECK_SPEF=$(ECO_BUILD)/6_final.spef CHECK_DRC=$(ECO_BUILD)/6_final_drc.rpt \
			CHECK_MODE=$$mode $(PNR_RUN) scripts/check_route.tcl > $(ECO_CHECKS)/check_route_$$mode.log 2>&1 || status=1; \
		grep -E "^(check|PASS|FAIL|unparsed)" $(ECO_CHECKS)/check_route_$$mode.log || status=1; \
	done; exit $$status

# Clocks at every corner and mode, trunks and TopMetal2 spacing, with their
# self-tests on bad copies of the ECO layout
# A miss of the clock or trunk check whose key ECO_OPEN_KEYS names and
# signoff/pending lists is printed as OPEN; any other failure, or a failed
# self-test, fails the target. No key is listed since ECO layout X21 passed
# both checks.
ECO_OPEN_KEYS :=
eco-layout-checks: $(ECO_BUILD)/6_final.gds
	@mkdir -p $(ECO_CHECKS)
	@$(MAKE) --no-print-directory -k layout-checks layout-checks-selftest BUILD=$(ECO_BUILD) LAYOUT_CHECK_INPUTS= \
		CHECK_ODB=$(ECO_BUILD)/6_final.odb CHECK_SPEF=$(ECO_BUILD)/6_final.spef CHECK_GDS=$(ECO_BUILD)/6_final.gds \
		> $(ECO_CHECKS)/layout_checks.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL)" $(ECO_CHECKS)/layout_checks.log; \
	if [ $$status -eq 0 ]; then exit 0; fi; \
	[ -n "$(ECO_OPEN_KEYS)" ] || { echo "FAIL eco-layout-checks: see $(ECO_CHECKS)/layout_checks.log"; exit 1; }; \
	grep -q "^PASS layout-checks-selftest" $(ECO_CHECKS)/layout_checks.log || { echo "FAIL eco-layout-checks: self-test"; exit 1; }; \
	grep -q "^PASS tm2" $(ECO_CHECKS)/layout_checks.log || { echo "FAIL eco-layout-checks: TopMetal2"; exit 1; }; \
	for key in $(ECO_OPEN_KEYS); do grep -q "^$$key " signoff/pending || { echo "FAIL eco-layout-checks: $$key not in signoff/pending"; exit 1; }; done; \
	other=$$(grep -E "^FAIL" $(ECO_CHECKS)/layout_checks.log | grep -v -E "^FAIL (skew|slew|clocks|trunk|trunks)[ :]" | wc -l); \
	[ $$other -eq 0 ] || { echo "FAIL eco-layout-checks: a miss that signoff/pending does not list"; exit 1; }; \
	echo "OPEN eco-layout-checks: clock and trunk misses listed in signoff/pending: $(ECO_OPEN_KEYS)"

# Hold between the clocks at the fast corner, against the clock-pin allowance,
# on the fast corner's hand-off parasitics as the integration notes take them
ECO_FAST_SPEF := $(ECO_CHECKS)/ssbv_fast_1p32V_m40C.spef
$(ECO_FAST_SPEF): $(ECO_BUILD)/6_final.odb scripts/handoff_spef.py
	@mkdir -p $(@D)
	python3 scripts/handoff_spef.py --corner fast_1p32V_m40C --scale $(CAP_SCALE_fast_1p32V_m40C) $(ECO_BUILD)/6_final.spef $@

eco-cross-hold: private THREADS = $(CHECK_THREADS)
eco-cross-hold: $(ECO_BUILD)/6_final.odb $(ECO_FAST_SPEF)
	$(call run_check,$(ECO_CHECKS)/cross_hold.log,env CHECK_ODB=$< CHECK_SPEF=$(ECO_FAST_SPEF) $(PNR_RUN) scripts/check_cross_hold.tcl,cross-hold)

eco-cross-hold-selftest: private THREADS = $(CHECK_THREADS)
eco-cross-hold-selftest: $(ECO_BUILD)/6_final.odb $(ECO_FAST_SPEF)
	@mkdir -p $(ECO_CHECKS)/selftest
	@if env CHECK_ODB=$< CHECK_SPEF=$(ECO_FAST_SPEF) CROSS_HOLD_ALLOWANCE=0.5 $(PNR_RUN) scripts/check_cross_hold.tcl \
			> $(ECO_CHECKS)/selftest/cross_hold_allowance.log 2>&1; then \
		echo "FAIL selftest cross-hold: passed with an allowance of 0.5 ns"; exit 1; fi
	@grep -q "^FAIL cross-hold clk_" $(ECO_CHECKS)/selftest/cross_hold_allowance.log \
		|| (echo "FAIL selftest cross-hold: no transfer reported under 0.5 ns"; exit 1)
	@grep -m1 "^FAIL cross-hold clk_" $(ECO_CHECKS)/selftest/cross_hold_allowance.log
	@if env CHECK_ODB=$< CHECK_SPEF=$(ECO_CHECKS)/selftest/missing.spef $(PNR_RUN) scripts/check_cross_hold.tcl \
			> $(ECO_CHECKS)/selftest/cross_hold_missing.log 2>&1; then \
		echo "FAIL selftest cross-hold: passed without parasitics"; exit 1; fi
	@grep -q "cannot read $(ECO_CHECKS)/selftest/missing.spef" $(ECO_CHECKS)/selftest/cross_hold_missing.log \
		|| (echo "FAIL selftest cross-hold: no message for missing parasitics"; exit 1)
	@echo "PASS selftest cross-hold: fails on a raised allowance and on missing parasitics"

# Every register of the ECO layout against the patched synthesis, in random
# simulation; the released layout, which lacks the change, must fail it
.PHONY: eco-simulation eco-simulation-selftest
eco-simulation: $(ECO_BUILD)/6_final.odb
	python3 flow/eco_plan.py --check $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/6_final.v

eco-simulation-selftest: $(ECO_BUILD)/1_synth.v $(RELEASE_BUILD)/6_final.odb
	@if python3 flow/eco_plan.py --check $(ECO_BUILD)/1_synth.v $(RELEASE_BUILD)/6_final.v > $(ECO_LOGS)/simulation_selftest.log 2>&1; then \
		echo "FAIL selftest eco-simulation: the released layout passed"; exit 1; fi
	@grep -q "^FAIL eco-simulation" $(ECO_LOGS)/simulation_selftest.log || (echo "FAIL selftest eco-simulation: no verdict"; exit 1)
	@echo "PASS selftest eco-simulation: $$(grep '^FAIL eco-simulation' $(ECO_LOGS)/simulation_selftest.log)"

# Netlist of the ECO layout, equivalence with the patched synthesis and RTL,
# scan shift through every chain and the four-state run of the patched RTL
$(ECO_NETLIST): $(ECO_BUILD)/6_final.odb
	@mkdir -p $(@D)
	SCAN_LAYOUT=$< SCAN_NETLIST=$@ $(PNR_RUN) scripts/scan_shift.tcl > $(ECO_CHECKS)/netlist.log 2>&1 \
		|| (tail -20 $(ECO_CHECKS)/netlist.log; exit 1)

eco-equiv: $(ECO_NETLIST) $(ECO_BUILD)/1_synth.v
	BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) tools/equiv.sh $(ECO_NETLIST)

eco-scan-shift: $(ECO_NETLIST)
	BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) SCAN_REPORT=$(ECO_LOGS)/eco.log scripts/scan_shift.sh $(ECO_NETLIST)

eco-four-state: $(ECO_DESIGN)
	BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) scripts/four_state.sh

# Grid current from the ECO's own sign-off IR analysis
eco-check-current:
	$(MAKE) --no-print-directory check-current current-selftest BUILD=$(ECO_BUILD) \
		CHECK_ODB=$(ECO_BUILD)/6_final.odb CURRENT_DEF=$(ECO_BUILD)/6_final.def CURRENT_START_DEF=$(RELEASE_BUILD)/6_final.def \
		CURRENT_LIMITS=$(RELEASE_BUILD)/grade_current_limits.csv CURRENT_IR=$(SIGNOFF_OUT)/$(DESIGN)_$(ECO)

# Hand-off set of the ECO layout, its checks, and its comparison with the
# released set: the abstract and each port group's slack in the parent's view
ECO_HANDOFF := build/handoff_$(ECO)
ECO_OLD_FILES := -o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/6_final.gds

.PHONY: eco-handoff eco-handoff-compare
# The release's stage rules must not rebuild the ECO layout, so the sub-make
# takes it as given (-o), and the views start afresh each time
eco-handoff: $(ECO_BUILD)/6_final.gds
	rm -rf $(ECO_BUILD)/views $(ECO_HANDOFF)
	$(MAKE) --no-print-directory handoff handoff-check handoff-selftest BUILD=$(ECO_BUILD) $(ECO_OLD_FILES)

eco-handoff-compare: eco-handoff handoff-check
	python3 scripts/handoff_releases.py --lef build/handoff/ssbv.lef $(ECO_HANDOFF)/ssbv.lef \
		--checks $(RELEASE_BUILD)/checks/handoff $(ECO_BUILD)/checks/handoff > $(ECO_CHECKS)/releases.txt
	@head -3 $(ECO_CHECKS)/releases.txt

# Picture of the ECO layout with the added cells marked
$(ECO_BUILD)/6_final_eco.png: $(ECO_BUILD)/6_final.odb flow/eco_picture.tcl
	sed -n 's/^ *- \([^ ]*\) [^ ]* .*/\1/p' $(RELEASE_BUILD)/6_final.def | tr -d '\\' > $(ECO_BUILD)/released_cells.txt
	ECO=$(ECO) ECO_LAYOUT=$< RELEASED_CELLS=$(ECO_BUILD)/released_cells.txt ECO_PICTURE=$@ \
		$(PNR_RUN) flow/eco_picture.tcl > $(ECO_LOGS)/picture.log 2>&1 || (tail -20 $(ECO_LOGS)/picture.log; exit 1)
	@grep "^picture:" $(ECO_LOGS)/picture.log
