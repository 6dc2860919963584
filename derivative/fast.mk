# Fast grade (make LEVEL=ssbv_fast): release 1.1 at 153.6 MHz. The bench patch
# comes before the RTL patch, and the constraints of its own clocks stand in
# constraints/fast.
DERIVATIVE_PATCHES := eco/eco1/eco1.patch derivative/fast_bench.patch derivative/fast.patch
SDC_DIR := constraints/fast

# Each bank's clock pin leads its read registers' by at least 0.03 ns at the
# tree, because routing moved the lead by -0.03 to +0.07 ns on the fast
# grade's first layouts (flow/bank_clock.tcl)
export BANK_CLOCK_LEAD := 0.03

# The signal pins keep release 1.0's edges and order, at the slots that flow
# run A6 gave them on the fast grade's own outline. The list is written from
# A6's routed DEF by scripts/pin_order.py, and pin-order checks the list's
# order against the block's routed DEF as well.
export PIN_ORDER := derivative/fast_pins.txt

# A new layout keeps A6's die, on which the listed pins stand
export RELEASED_DIE := 3694.08 1852.20
PIN_ORDER_REFERENCE := build/$(DESIGN)/6_final.def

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

# Each port buffer stands at its pin, so that the hand-off views time the
# wire behind it (flow run A7's scan-in buffers lay up to 940 um inside)
PLACE_SCRIPT := derivative/fast_place.tcl
