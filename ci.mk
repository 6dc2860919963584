# Function checks, early sign-off and the continuous-integration sequence
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff

.PHONY: bench function early-check ci signoff-all

# Testbench on the RTL, with mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

early-check: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def --out $(SIGNOFF_OUT)/early

# The whole sequence that every landing runs
ci: function place early-check check-floorplan equiv route

# Every level from a clean checkout, then the whole sign-off
signoff-all:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(DESIGN)
