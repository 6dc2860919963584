# A derivative level (make LEVEL=ssbv_lanes3 or ssbv_fast): the released RTL,
# testbench and model with the ECO eco1 patch and the derivative's own patches
# applied to a copy, whose design file sets the derivative's defines. The released sources
# stay as they are, so releases 1.0 and 1.1 rebuild byte for byte.
DERIVATIVE := $(patsubst $(DESIGN)_%,%,$(LEVEL))
DERIVATIVE_PATCHES := eco/eco1/eco1.patch derivative/$(DERIVATIVE).patch
# Under make ci and make signoff the derivative's make runs inside the block's,
# which exports the block's layout settings. Only the level's own may reach its
# stages, so the inherited ones are dropped before the level's file sets its own.
unexport RELEASED_DIE PIN_ORDER CTS_NO_INVERTERS CTS_BUFFER_DISTANCE BANK_CLOCK_LEAD ROUTE_SETUP_MARGIN
-include derivative/$(DERIVATIVE).mk
LEVEL_MK := $(wildcard derivative/$(DERIVATIVE).mk)
DERIVATIVE_SRC := $(BUILD)/src
DESIGN_FILE := $(BUILD)/design.json

ifeq ($(wildcard derivative/$(DERIVATIVE).patch),)
$(error no derivative $(LEVEL): derivative/$(DERIVATIVE).patch not found)
endif

.PHONY: derivative-src
derivative-src: $(DESIGN_FILE)

$(BUILD)/stamps/src: FORCE
	@mkdir -p $(@D) $(BUILD)/logs
	@sha256sum $(DERIVATIVE_PATCHES) design.json $$(git ls-files rtl model tb tests) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# The patched copy, and its design file with paths from the project's root
$(DESIGN_FILE): $(BUILD)/stamps/src scripts/eco_design.py
	rm -rf $(DERIVATIVE_SRC)
	mkdir -p $(DERIVATIVE_SRC)
	cp -r design.json rtl model tb tests $(DERIVATIVE_SRC)/
	for patch in $(DERIVATIVE_PATCHES); do patch -p1 -s -d $(DERIVATIVE_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(DERIVATIVE_SRC)/design.json $(DERIVATIVE_SRC) > $@

# Make reads the design file's lists when it starts, so the design file is
# written first, through an included makefile that depends on it; make then
# starts again and reads the lists.
include $(BUILD)/design.mk
$(BUILD)/design.mk: $(DESIGN_FILE)
	echo "# written by derivative.mk from $(DESIGN_FILE); make reads the lists from it" > $@
