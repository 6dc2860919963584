# Fast grade (make LEVEL=ssbv_fast): release 1.1 at 153.6 MHz. The bench patch
# comes before the RTL patch, and the constraints of its own clocks stand in
# constraints/fast.
DERIVATIVE_PATCHES := eco/eco1/eco1.patch derivative/fast_bench.patch derivative/fast.patch
SDC_DIR := constraints/fast

# Each bank's clock pin leads its read registers' by at least 0.03 ns at the
# tree, because routing moved the lead by -0.03 to +0.07 ns on the fast
# grade's first layouts (flow/bank_clock.tcl)
export BANK_CLOCK_LEAD := 0.03

# The signal pins keep release 1.0's edges and order. The list is written
# from release 1.0's routed DEF by scripts/pin_order.py, and pin-order checks
# both the list against that DEF and the fast grade's DEF against the list.
export PIN_ORDER := derivative/fast_pins.txt

# Sign-off's extraction read a lane's paths up to 0.12 ns slower than the
# flow's on the first layouts, so repair after routing keeps 0.15 ns
export ROUTE_SETUP_MARGIN := 0.15

# Release 1.1's routed layout X21 at the fast grade's clocks, with its own
# clock tree and parasitics: every setup path under 0.3 ns by unit pair
.PHONY: x21-paths
x21-paths: build/ssbv_eco1/6_final.odb
	@mkdir -p $(BUILD)/x21_paths
	PERIOD_LAYOUT=$< PERIOD_SPEF=build/ssbv_eco1/6_final.spef PERIOD_SDC=$(SDC_DIR)/ssbv_func.sdc \
		PERIOD_REPORT=$(BUILD)/x21_paths PERIOD_MARGIN=0.3 \
		$(PNR_RUN) scripts/period_paths.tcl > $(BUILD)/x21_paths/run.log 2>&1 || (tail -20 $(BUILD)/x21_paths/run.log; exit 1)
	@grep "^period_paths:" $(BUILD)/x21_paths/run.log
	@cat $(BUILD)/x21_paths/unit_pairs.txt

# The bench's 16-cycle run must fail on a lane that loses a cycle a window
.PHONY: fast-bench-selftest
fast-bench-selftest:
	derivative/fast_bench_selftest.sh $(BUILD)/bench_selftest

# Signal pins on release 1.0's edges in its order, and the check's self-test
# on a copy with two east pins swapped
.PHONY: pin-order pin-order-selftest
pin-order: $(BUILD)/6_final.odb
	python3 scripts/pin_order.py check $(PIN_ORDER) build/$(DESIGN)/6_final.def
	python3 scripts/pin_order.py check $(PIN_ORDER) $(BUILD)/6_final.def

pin-order-selftest: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/checks/pin_order
	python3 scripts/bad_pin_order.py $(BUILD)/6_final.def $(BUILD)/checks/pin_order/swapped.def fwd_tvalid pss_tvalid
	@if python3 scripts/pin_order.py check $(PIN_ORDER) $(BUILD)/checks/pin_order/swapped.def > $(BUILD)/checks/pin_order/swapped.log 2>&1; then \
		echo "FAIL selftest pin-order: passed with two pins swapped"; exit 1; fi
	@grep -q "FAIL pin-order east" $(BUILD)/checks/pin_order/swapped.log || (cat $(BUILD)/checks/pin_order/swapped.log; exit 1)
	@echo "PASS selftest pin-order: fails with fwd_tvalid and pss_tvalid swapped"
