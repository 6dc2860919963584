# Own checks of the block: four-state simulation, equivalence, scan shift
CHECKS := $(BUILD)/checks

# The last layout of the flow (the routed one) and its netlist
LAST_LAYOUT ?= $(BUILD)/6_final.odb
LAST_NETLIST := $(CHECKS)/$(basename $(notdir $(LAST_LAYOUT))).v
EQUIV_NETLIST ?= $(LAST_NETLIST)

export SIM SYNTH EQUIV PNR_RUN PDK_ROOT
export SIM_RUN := tools/sim.sh
export SIM_THREADS := 4
export EQUIV_THREADS := 4

.PHONY: four-state four-state-netlist equiv scan-shift

four-state: $(DESIGN_FILE) $(RTL_FILES) tb/ssbv_xprop_tb.sv
	scripts/four_state.sh

four-state-netlist: $(BUILD)/1_synth.v tb/ssbv_xprop_tb.sv
	scripts/four_state.sh $<

$(LAST_NETLIST): $(LAST_LAYOUT)
	@mkdir -p $(@D)
	SCAN_LAYOUT=$< SCAN_NETLIST=$@ $(PNR_RUN) scripts/scan_shift.tcl > $(CHECKS)/netlist.log 2>&1 \
		|| (tail -20 $(CHECKS)/netlist.log; exit 1)

# The hints of synthesis guide the proof of every later netlist
equiv: $(EQUIV_NETLIST) $(BUILD)/1_synth.v
	tools/equiv.sh $(EQUIV_NETLIST)

scan-shift: $(LAST_NETLIST) tb/ssbv_scan_tb.sv
	SCAN_REPORT=$(LOGS)/place.log scripts/scan_shift.sh $(LAST_NETLIST)
