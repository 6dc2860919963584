# Function checks, early sign-off and the continuous-integration sequence
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT := build/signoff
# Output folders of a derivative's runs start with its level's name
RUN_PREFIX := $(if $(filter $(DESIGN),$(LEVEL)),,$(LEVEL)_)

.PHONY: bench function early-check check-route ci signoff signoff-all record

# The testbench's checks inside the block, which the sign-off's bench may not
# hold (tb/run_probes.sh), on the level's own sources
.PHONY: bench-probes
bench-probes: $(DESIGN_FILE)
ifeq ($(LEVEL),$(DESIGN))
	tb/run_probes.sh $(BUILD)/bench_probes
else
	cd $(DERIVATIVE_SRC) && tb/run_probes.sh $(abspath $(BUILD))/bench_probes
endif

# Testbench on the RTL, with mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/$(RUN_PREFIX)bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/$(RUN_PREFIX)function

early-check: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def --out $(SIGNOFF_OUT)/$(RUN_PREFIX)early

# Routed layout: constraints of both modes, slack, macros, supplies, wires and
# router violations; a miss fails unless signoff/pending lists it
ROUTE_CHECK_LOG := $(BUILD)/checks/check_route
check-route: $(BUILD)/6_final.odb
	@mkdir -p $(dir $(ROUTE_CHECK_LOG))
	@status=0; for mode in func shift; do \
		CHECK_MODE=$$mode $(PNR_RUN) scripts/check_route.tcl > $(ROUTE_CHECK_LOG)_$$mode.log 2>&1 || status=1; \
		grep -E "^(check|PASS|FAIL|unparsed)" $(ROUTE_CHECK_LOG)_$$mode.log || status=1; \
	done; exit $$status

# The whole sequence that every landing runs
ci: function bench-probes early-check check-floorplan check-floorplan-selftest gds check-route layout-checks layout-checks-selftest pin-order pin-order-selftest equiv scan-shift four-state handoff-check handoff-selftest \
	eco-bench eco eco-checks cone-proof-test derivative-ci fast-ci

# The ECO plan's cone proof on small cones, one of them with a gate changed
.PHONY: cone-proof-test
cone-proof-test:
	tests/cone_proof.sh

# The derivative through detailed routing, with its bench, equivalence and
# own checks; its mutants and coverage run in its whole sign-off
DERIVATIVE_LEVEL := $(DESIGN)_lanes3
DERIVATIVE_CHECKS := bench bench-probes early-check check-floorplan check-floorplan-selftest gds check-route layout-checks layout-checks-selftest \
	cross-hold cross-hold-selftest pin-order pin-order-selftest equiv scan-shift four-state
.PHONY: derivative-ci derivative-signoff derivative-record
# The post-layout checks' inputs are exported, so the derivative's make names
# its own layout rather than inherit the block's
DERIVATIVE_MAKE = $(MAKE) --no-print-directory LEVEL=$(DERIVATIVE_LEVEL) \
	CHECK_ODB=build/$(DERIVATIVE_LEVEL)/6_final.odb CHECK_SPEF=build/$(DERIVATIVE_LEVEL)/6_final.spef
derivative-ci:
	$(DERIVATIVE_MAKE) $(DERIVATIVE_CHECKS)

# The release of all four designs. Under make -j the block's stream runs
# beside the derivative's: the block's whole sign-off run with the release
# bars beside the project's own checks of the routed layout, which fail on a
# clock slew over 0.4 ns among others, the ECO and the comparison of the
# hand-off sets, the grid current check on the run's IR analysis, and then
# the ECO's whole sign-off and its grid current check. The fast grade's
# stream follows both and runs alone, because two whole runs of the large
# layouts side by side took the machine's 48 GB (make -j 4 signoff
# SIGNOFF_FLAGS="-j 6").
.PHONY: release-block release-derived release-fast
signoff: release-fast

release-block: signoff-all bench-probes gds check-floorplan check-floorplan-selftest check-route layout-checks layout-checks-selftest pin-order pin-order-selftest equiv scan-shift four-state handoff-check handoff-selftest \
		eco eco-checks eco-handoff-compare
	$(MAKE) --no-print-directory check-current current-selftest CURRENT_IR=$(SIGNOFF_OUT)/$(LEVEL)
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory eco-check-current

release-derived:
	$(MAKE) --no-print-directory derivative-signoff

release-fast: release-block release-derived
	$(MAKE) --no-print-directory fast-signoff

# The derivative's whole sign-off with the release bars, its own checks and
# hand-off set, then the grid current check on the run's IR analysis
derivative-signoff:
	$(DERIVATIVE_MAKE) signoff-all $(DERIVATIVE_CHECKS:bench=) handoff-check handoff-selftest
	$(DERIVATIVE_MAKE) check-current current-selftest CURRENT_IR=$(SIGNOFF_OUT)/$(DERIVATIVE_LEVEL)

derivative-record:
	$(DERIVATIVE_MAKE) record

# The fast grade through detailed routing, with its bench, the bench's own
# self-test, equivalence and own checks, the bank reads among them; its
# mutants and coverage run in its whole sign-off
FAST_LEVEL := $(DESIGN)_fast
FAST_CHECKS := bench bench-probes fast-bench-selftest early-check check-floorplan check-floorplan-selftest gds check-route layout-checks \
	layout-checks-selftest cross-hold cross-hold-selftest bank-reads bank-reads-selftest pin-order pin-order-selftest equiv scan-shift \
	four-state
.PHONY: fast-ci fast-signoff fast-record
FAST_MAKE = $(MAKE) --no-print-directory LEVEL=$(FAST_LEVEL) \
	CHECK_ODB=build/$(FAST_LEVEL)/6_final.odb CHECK_SPEF=build/$(FAST_LEVEL)/6_final.spef
fast-ci: gds
	$(FAST_MAKE) $(FAST_CHECKS)

# The fast grade's whole sign-off with the release bars, its own checks and
# hand-off set, then the grid current check on the run's IR analysis
fast-signoff: gds
	$(FAST_MAKE) signoff-all $(FAST_CHECKS:bench=) handoff-check handoff-selftest
	$(FAST_MAKE) check-current current-selftest CURRENT_IR=$(SIGNOFF_OUT)/$(FAST_LEVEL)

fast-record:
	$(FAST_MAKE) record

# Every level from a clean checkout, then the whole sign-off with the release
# bars, which compares its figures with runs/signoff.csv. SIGNOFF_FLAGS may
# add -j.
SIGNOFF_FLAGS ?=
# The layout first, so that the run can share the machine with the other
# checks when make runs several jobs
signoff-all: gds
	signoff run $(SIGNOFF_CONFIG) --release $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(LEVEL)

# A whole run that writes its figures to runs/signoff.csv, after a change that
# moves them; a release run cannot record
record:
	signoff run $(SIGNOFF_CONFIG) --record $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(RUN_PREFIX)record

# The ECO's bench, mutants and its whole sign-off with the release bars
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco1.toml
.PHONY: eco-bench eco-function eco-signoff eco-record

# In CI the ECO's bench runs alone; its mutants run in the whole sign-off
eco-bench: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

eco-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/eco_function

eco-signoff: eco
	signoff run $(ECO_SIGNOFF_CONFIG) --release $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN)_eco1

eco-record: eco
	signoff run $(ECO_SIGNOFF_CONFIG) --record $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco_record
