# Post-layout checks of the final layout: clock tree, clock trunks, supply
# current density and TopMetal2 spacing

# Inputs, the final layout by default
CHECK_ODB ?= $(BUILD)/6_final.odb
CHECK_SPEF ?= $(BUILD)/6_final.spef
CHECK_GDS ?= $(BUILD)/6_final.gds
CURRENT_LIMITS ?= $(BUILD)/grade_current_limits.csv
LAYOUT_CHECKS ?= $(BUILD)/checks

# Targets whose files the checks read: the final layout of build/ by default,
# so that with several jobs at a time no check starts before the layout is
# written. A caller that builds its inputs itself, or hands in a bad copy on
# purpose, sets it empty.
LAYOUT_CHECK_INPUTS ?= $(BUILD)/6_final.gds

CHECK_THREADS := 4
CHECK_TIMEOUT ?= 1200

# Clock limits
CLOCK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_MODES := func shift
CLOCK_SLOW_CORNER := slow_1p08V_125C
CLOCK_INSERTION_LIMIT ?= 3.0
CLOCK_SKEW_LIMIT ?= 0.6
CLOCK_SLEW_LIMIT ?= 0.4
CLOCK_SLEW_TARGET ?= 0.2

# Trunk pin access: segment length, and share of the wire below Metal4 on
# nets longer than TRUNK_SHARE_FROM_UM
TRUNK_STUB_UM ?= 3.0
TRUNK_LOWER_SHARE_PCT ?= 10
TRUNK_SHARE_FROM_UM ?= 50
TRUNK_PIN_REACH_UM ?= 10

# Supply current at the workload's power, from the sign-off's IR analysis of
# the layout in build/. Given on the command line, CURRENT_IR names a
# finished sign-off output folder and no analysis is run.
CURRENT_IR ?= $(LAYOUT_CHECKS)/current/signoff
CURRENT_DEF ?= $(CHECK_ODB:.odb=.def)
# An ECO's sign-off run also reads its frozen start, the released DEF
CURRENT_START_DEF ?=
CURRENT_IR_TIMEOUT ?= 5400

export CHECK_ODB CHECK_SPEF CLOCK_SLOW_CORNER CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT CLOCK_SLEW_LIMIT CLOCK_SLEW_TARGET
export TRUNK_STUB_UM TRUNK_LOWER_SHARE_PCT TRUNK_SHARE_FROM_UM TRUNK_PIN_REACH_UM

CLOCK_RUNS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),clock-run-$(corner)-$(mode)))

.PHONY: layout-checks check-clocks check-trunks check-current current-ir check-tm2 layout-checks-selftest current-selftest $(CLOCK_RUNS)

# The current check reads the sign-off's IR analysis, which takes about 25
# minutes of its own, so it runs apart: make signoff runs it on the whole
# run's output folder afterwards.
layout-checks: check-clocks check-trunks check-tm2

# Runs a check with a time-out into a log, shows its verdict lines, and passes
# only on exit 0 with a PASS line at the end
# $(1) log, $(2) command, $(3) first word of the verdict lines
define run_check
	@mkdir -p $(dir $(1))
	@timeout $(CHECK_TIMEOUT) $(2) > $(1) 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL $(3): timed out after $(CHECK_TIMEOUT) s" >> $(1); fi; \
	grep -E "^(PASS|FAIL|$(3):)" $(1); \
	if [ $$status -eq 0 ] && ! tail -1 $(1) | grep -q "^PASS"; then echo "FAIL $(3): no verdict in $(1)"; status=1; fi; \
	if [ $$status -ne 0 ] && ! grep -q "^FAIL" $(1); then echo "FAIL $(3): stopped with exit status $$status, see $(1)"; tail -3 $(1); fi; \
	exit $$status
endef

# Clock tree, one session for each corner and mode, two at a time
$(CLOCK_RUNS): private THREADS = $(CHECK_THREADS)
$(CLOCK_RUNS): clock-run-%:
	$(call run_check,$(LAYOUT_CHECKS)/clocks/$*.log,env CLOCK_CORNER=$(word 1,$(subst -, ,$*)) CLOCK_MODE=$(word 2,$(subst -, ,$*)) $(PNR_RUN) scripts/check_clocks.tcl,clocks)

check-clocks: $(LAYOUT_CHECK_INPUTS)
	@rm -f $(LAYOUT_CHECKS)/clocks/*.log
	@$(MAKE) --no-print-directory -k -j 2 $(CLOCK_RUNS) > /dev/null 2>&1; \
	status=0; \
	for run in $(CLOCK_RUNS:clock-run-%=%); do \
		log=$(LAYOUT_CHECKS)/clocks/$$run.log; \
		grep -hE "^(PASS|FAIL) (insertion|skew|slew)|^(insertion|slew target) |^FAIL clocks" $$log 2>/dev/null \
			|| echo "FAIL clocks $$run: no report"; \
		tail -1 $$log 2>/dev/null | grep -q "^PASS clocks" || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS clocks: every corner and mode"; else echo "FAIL clocks: see $(LAYOUT_CHECKS)/clocks"; fi; \
	exit $$status

# Trunk rule and layers
check-trunks: private THREADS = $(CHECK_THREADS)
check-trunks: $(LAYOUT_CHECK_INPUTS)
	$(call run_check,$(LAYOUT_CHECKS)/trunks.log,env TRUNK_REPORT=$(LAYOUT_CHECKS)/trunks.rpt $(PNR_RUN) scripts/check_trunks.tcl,trunks)

# Current density of the supply grid
current-ir:
	@mkdir -p $(LAYOUT_CHECKS)
	@timeout $(CURRENT_IR_TIMEOUT) signoff run signoff/$(LEVEL).toml --only ir --out $(CURRENT_IR) > $(LAYOUT_CHECKS)/current_ir.log 2>&1 \
		|| (echo "FAIL current: the sign-off's ir run stopped with exit status $$?, see $(LAYOUT_CHECKS)/current_ir.log"; \
			tail -3 $(LAYOUT_CHECKS)/current_ir.log; exit 1)
	@grep -E "^[A-Z/]+ +(power|ir) " $(LAYOUT_CHECKS)/current_ir.log

check-current: private THREADS = $(CHECK_THREADS)
check-current: $(if $(filter file,$(origin CURRENT_IR)),current-ir)
	$(call run_check,$(LAYOUT_CHECKS)/current.log,$(PYTHON) scripts/check_current.py --ir $(CURRENT_IR) --limits $(CURRENT_LIMITS) --def $(CURRENT_DEF) $(if $(CURRENT_START_DEF),--start-def $(CURRENT_START_DEF)) --odb $(CHECK_ODB) --work $(LAYOUT_CHECKS)/current --dump "$(PNR_RUN)",current)

# TopMetal2 wide-line spacing
check-tm2: $(LAYOUT_CHECK_INPUTS)
	$(call run_check,$(LAYOUT_CHECKS)/tm2.log,$(PYTHON) scripts/check_tm2.py $(CHECK_GDS) --report $(LAYOUT_CHECKS)/tm2.rpt,tm2)

# Hold between the clocks at the fast corner, against the clock-pin allowance
# that the integration notes give chip assembly, on the fast corner's hand-off
# parasitics
CROSS_HOLD_SPEF := $(LAYOUT_CHECKS)/cross_hold/ssbv_fast_1p32V_m40C.spef
$(CROSS_HOLD_SPEF): $(CHECK_ODB) scripts/handoff_spef.py
	@mkdir -p $(@D)
	python3 scripts/handoff_spef.py --corner fast_1p32V_m40C --scale $(CAP_SCALE_fast_1p32V_m40C) $(CHECK_SPEF) $@

.PHONY: cross-hold cross-hold-selftest
cross-hold: private THREADS = $(CHECK_THREADS)
cross-hold: $(LAYOUT_CHECK_INPUTS) $(CROSS_HOLD_SPEF)
	$(call run_check,$(LAYOUT_CHECKS)/cross_hold.log,env CHECK_SPEF=$(CROSS_HOLD_SPEF) $(PNR_RUN) scripts/check_cross_hold.tcl,cross-hold)

cross-hold-selftest: private THREADS = $(CHECK_THREADS)
cross-hold-selftest: $(LAYOUT_CHECK_INPUTS) $(CROSS_HOLD_SPEF)
	@mkdir -p $(SELFTEST)
	@if env CHECK_SPEF=$(CROSS_HOLD_SPEF) CROSS_HOLD_ALLOWANCE=0.5 $(PNR_RUN) scripts/check_cross_hold.tcl \
			> $(SELFTEST)/cross_hold_allowance.log 2>&1; then \
		echo "FAIL selftest cross-hold: passed with an allowance of 0.5 ns"; exit 1; fi
	@grep -q "^FAIL cross-hold clk_" $(SELFTEST)/cross_hold_allowance.log \
		|| (echo "FAIL selftest cross-hold: no transfer reported under 0.5 ns"; exit 1)
	@grep -m1 "^FAIL cross-hold clk_" $(SELFTEST)/cross_hold_allowance.log
	@if env CHECK_SPEF=$(SELFTEST)/missing.spef $(PNR_RUN) scripts/check_cross_hold.tcl \
			> $(SELFTEST)/cross_hold_missing.log 2>&1; then \
		echo "FAIL selftest cross-hold: passed without parasitics"; exit 1; fi
	@grep -q "cannot read $(SELFTEST)/missing.spef" $(SELFTEST)/cross_hold_missing.log \
		|| (echo "FAIL selftest cross-hold: no message for missing parasitics"; exit 1)
	@echo "PASS selftest cross-hold: fails on a raised allowance and on missing parasitics"

# Reads of the 256x32 banks at the slow corner: each bank's clock ahead of
# its read register's, and every read meeting setup
.PHONY: bank-reads bank-reads-selftest
bank-reads: private THREADS = $(CHECK_THREADS)
bank-reads: $(LAYOUT_CHECK_INPUTS)
	$(call run_check,$(LAYOUT_CHECKS)/bank_reads.log,$(PNR_RUN) scripts/check_bank_reads.tcl,bank-reads)

bank-reads-selftest: private THREADS = $(CHECK_THREADS)
bank-reads-selftest: $(LAYOUT_CHECK_INPUTS)
	@mkdir -p $(SELFTEST)
	@if env BANK_CLOCK_DELAY=0.5 $(PNR_RUN) scripts/check_bank_reads.tcl > $(SELFTEST)/bank_reads_late.log 2>&1; then \
		echo "FAIL selftest bank-reads: passed with bank 0's clock 0.5 ns late"; exit 1; fi
	@grep -q "^FAIL bank-reads lane 0:" $(SELFTEST)/bank_reads_late.log \
		|| (echo "FAIL selftest bank-reads: bank 0 not reported with its clock 0.5 ns late"; exit 1)
	@grep -m1 "^FAIL bank-reads lane 0:" $(SELFTEST)/bank_reads_late.log
	@if env CHECK_SPEF=$(SELFTEST)/missing.spef $(PNR_RUN) scripts/check_bank_reads.tcl \
			> $(SELFTEST)/bank_reads_missing.log 2>&1; then \
		echo "FAIL selftest bank-reads: passed without parasitics"; exit 1; fi
	@grep -q "cannot read $(SELFTEST)/missing.spef" $(SELFTEST)/bank_reads_missing.log \
		|| (echo "FAIL selftest bank-reads: no message for missing parasitics"; exit 1)
	@echo "PASS selftest bank-reads: fails with a late bank clock and on missing parasitics"

# Self-test: each check must fail on a layout made bad on purpose, and on a
# missing input, with the expected message
SELFTEST := $(LAYOUT_CHECKS)/selftest

# $(1) target, $(2) variables, $(3) expected messages separated by |, $(4) log name
define expect_failure
	@log=$(SELFTEST)/$(4).log; \
	if $(MAKE) --no-print-directory $(1) $(2) LAYOUT_CHECK_INPUTS= LAYOUT_CHECKS=$(SELFTEST)/$(4) > $$log 2>&1; then \
		echo "FAIL selftest $(4): $(1) passed"; exit 1; \
	fi; \
	missing=$$(echo "$(3)" | tr '|' '\n' | while read -r message; do grep -qF "$$message" $$log || echo "$$message"; done); \
	if [ -n "$$missing" ]; then \
		echo "FAIL selftest $(4): $(1) failed without '$$missing'"; tail -5 $$log; exit 1; \
	fi; \
	echo "PASS selftest $(4): $(1) failed with '$(3)'"
endef

layout-checks-selftest: private THREADS = $(CHECK_THREADS)
layout-checks-selftest: $(LAYOUT_CHECK_INPUTS)
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)/bad
	@BAD_ODB=$(SELFTEST)/bad/clocks.odb $(PNR_RUN) scripts/bad_clocks.tcl > $(SELFTEST)/bad/clocks.log 2>&1 \
		|| (echo "FAIL selftest: no bad layout for clocks"; tail -5 $(SELFTEST)/bad/clocks.log; exit 1)
	@tail -1 $(SELFTEST)/bad/clocks.log
	@BAD_ODB=$(SELFTEST)/bad/trunks.odb $(PNR_RUN) scripts/bad_trunks.tcl > $(SELFTEST)/bad/trunks.log 2>&1 \
		|| (echo "FAIL selftest: no bad layout for trunks"; tail -5 $(SELFTEST)/bad/trunks.log; exit 1)
	@tail -1 $(SELFTEST)/bad/trunks.log
	@$(PYTHON) scripts/bad_tm2.py $(CHECK_GDS) $(SELFTEST)/bad/tm2.gds
	@head -c 1000000 $(CHECK_ODB) > $(SELFTEST)/bad/truncated.odb
	$(call expect_failure,check-clocks,CHECK_ODB=$(SELFTEST)/bad/clocks.odb,FAIL slew slow_1p08V_125C func,clocks)
	$(call expect_failure,check-trunks,CHECK_ODB=$(SELFTEST)/bad/trunks.odb,FAIL trunk clk_cfg: no trunk rule|12.00 um of Metal5 at 0.200 um wide|2.00 um of Metal5 at 0.200 um wide and away from vias|20.00 um segment on Metal1 to Metal3|% of the wire on Metal1 to Metal3,trunks)
	$(call expect_failure,check-tm2,CHECK_GDS=$(SELFTEST)/bad/tm2.gds,FAIL tm2: space 3.000 um over 100.00 um,tm2)
	$(call expect_failure,check-clocks,CHECK_SPEF=$(SELFTEST)/missing.spef,cannot read $(SELFTEST)/missing.spef,clocks_missing)
	$(call expect_failure,check-trunks,CHECK_ODB=$(SELFTEST)/missing.odb,cannot read $(SELFTEST)/missing.odb,trunks_missing)
	$(call expect_failure,check-tm2,CHECK_GDS=$(SELFTEST)/missing.gds,cannot read $(SELFTEST)/missing.gds,tm2_missing)
	$(call expect_failure,check-trunks,CHECK_ODB=$(SELFTEST)/bad/truncated.odb,FAIL trunks: stopped with exit status,trunks_truncated)
	@echo "PASS layout-checks-selftest"

# Self-test of the current check, on bad copies of an IR output folder
current-selftest:
	@mkdir -p $(SELFTEST)/bad
	@$(PYTHON) scripts/bad_current.py $(CURRENT_IR) $(SELFTEST)/bad/current > $(SELFTEST)/bad/current.log 2>&1 \
		|| (echo "FAIL selftest: no bad ir output for current"; tail -5 $(SELFTEST)/bad/current.log; exit 1)
	@tail -1 $(SELFTEST)/bad/current.log
	@grep -v "^TopMetal2," $(CURRENT_LIMITS) > $(SELFTEST)/bad/current_limits.csv
	$(call expect_failure,check-current,CURRENT_IR=$(SELFTEST)/bad/current/over,FAIL current VDD Metal1|VDD over the limit in 1 wire pieces and 0 vias|VSS over the limit in 0 wire pieces and 0 vias,current)
	@segment=$$(cat $(SELFTEST)/bad/current/over/segment.txt); \
	if grep -F "FAIL current VDD Metal1: " $(SELFTEST)/current.log | grep -qF "$$segment"; then \
		echo "PASS selftest current: the worst VDD Metal1 piece is the raised one, $$segment"; \
	else echo "FAIL selftest current: the raised piece $$segment is not the one reported"; exit 1; fi
	$(call expect_failure,check-current,CURRENT_IR=$(SELFTEST)/bad/current/garbled,cannot read line 2 of $(SELFTEST)/bad/current/garbled/ir/VDD.current.csv,current_garbled)
	$(call expect_failure,check-current,CURRENT_IR=$(CURRENT_IR) CURRENT_LIMITS=$(SELFTEST)/bad/current_limits.csv,has no limit for TopMetal2,current_limit)
	$(call expect_failure,check-current,CURRENT_IR=$(SELFTEST)/missing,cannot read $(SELFTEST)/missing/ir/VDD.current.csv,current_missing)
	$(call expect_failure,check-current,CURRENT_IR=$(CURRENT_IR) CHECK_TIMEOUT=1,FAIL current: timed out after 1 s,current_timeout)
	@echo "PASS current-selftest"

# Signal pins at the listed layer and box, or in the listed order, and the
# check's self-test on a copy with two east pins swapped
.PHONY: pin-order pin-order-selftest
pin-order: $(BUILD)/6_final.odb
	python3 scripts/pin_order.py check $(PIN_ORDER) $(BUILD)/6_final.def
	$(if $(PIN_ORDER_REFERENCE),python3 scripts/pin_order.py check --order-only $(PIN_ORDER) $(PIN_ORDER_REFERENCE))

pin-order-selftest: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/checks/pin_order
	python3 scripts/bad_pin_order.py $(BUILD)/6_final.def $(BUILD)/checks/pin_order/swapped.def fwd_tvalid pss_tvalid
	@if python3 scripts/pin_order.py check $(PIN_ORDER) $(BUILD)/checks/pin_order/swapped.def > $(BUILD)/checks/pin_order/swapped.log 2>&1; then \
		echo "FAIL selftest pin-order: passed with two pins swapped"; exit 1; fi
	@grep -q "FAIL pin-order east" $(BUILD)/checks/pin_order/swapped.log || (cat $(BUILD)/checks/pin_order/swapped.log; exit 1)
	@echo "PASS selftest pin-order: fails with fwd_tvalid and pss_tvalid swapped"
