# Hand-off set for chip assembly, built from the final layout in $(BUILD)
VIEWS := $(BUILD)/views
# A LANES variant hands off beside its own build folder
HANDOFF := $(patsubst build/$(DESIGN)%,build/handoff%,$(BUILD))
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
VIEW_INPUTS := $(BUILD)/6_final.odb flow/views.tcl $(SDC_DIR)/ssbv_views.sdc $(SDC_FILES)

VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS)/ssbv_%.spef)
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/ssbv_$(mode)_%.lib))
VIEW_SDCS := $(VIEW_LIBS:.lib=.sdc)
VIEW_FILES := $(VIEWS)/ssbv.lef $(VIEWS)/ssbv_grade.tcl $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)
HANDOFF_NAMES := ssbv.gds ssbv.v ssbv.def $(notdir $(VIEW_FILES))

.PHONY: handoff-check handoff-selftest

# Parasitics of each extraction corner
# The kit's extraction rules hold one nominal model. The max RC corner takes
# 1.12 times its capacitance and the min RC corner 0.88 times, as the
# sign-off's extraction corners do. Resistance stays nominal.
CAP_SCALE_slow_1p08V_125C := 1.12
CAP_SCALE_typ_1p20V_25C := 1.00
CAP_SCALE_fast_1p32V_m40C := 0.88

$(VIEWS)/ssbv_%.spef: $(BUILD)/6_final.odb scripts/handoff_spef.py
	@mkdir -p $(VIEWS)
	python3 scripts/handoff_spef.py --corner $* --scale $(CAP_SCALE_$*) $(BUILD)/6_final.spef $@

# Liberty and resolved constraints, one session for each mode and corner
define mode_views
$(VIEWS)/ssbv_$(1)_%.lib: $(VIEW_INPUTS) $(VIEWS)/ssbv_%.spef
	VIEW_MODE=$(1) VIEW_CORNER=$$* VIEW_SPEF=$(VIEWS)/ssbv_$$*.spef VIEW_OUTPUT=$$@ \
		$$(PNR_RUN) flow/views.tcl > $(LOGS)/views_$(1)_$$*.log 2>&1 || (tail -20 $(LOGS)/views_$(1)_$$*.log; exit 1)

$(VIEWS)/ssbv_$(1)_%.sdc: $(BUILD)/6_final.odb $(SDC_FILES) scripts/handoff_sdc.tcl $(VIEWS)/ssbv_%.spef
	SDC_MODE=$(1) SDC_CORNER=$$* SDC_SPEF=$(VIEWS)/ssbv_$$*.spef SDC_OUTPUT=$$@ \
		$$(PNR_RUN) scripts/handoff_sdc.tcl > $(LOGS)/handoff_sdc_$(1)_$$*.log 2>&1 || (tail -20 $(LOGS)/handoff_sdc_$(1)_$$*.log; exit 1)
	@grep "^sdc:" $(LOGS)/handoff_sdc_$(1)_$$*.log
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call mode_views,$(mode))))

# Abstract, with the routing layers closed over the die and checked against the DEF
$(VIEWS)/ssbv_abstract.lef: $(BUILD)/6_final.odb flow/views.tcl
	@mkdir -p $(VIEWS)
	VIEW_OUTPUT=$@ $(PNR_RUN) flow/views.tcl > $(LOGS)/views_lef.log 2>&1 || (tail -20 $(LOGS)/views_lef.log; exit 1)

$(VIEWS)/ssbv.lef: $(VIEWS)/ssbv_abstract.lef scripts/handoff_lef.py
	python3 scripts/handoff_lef.py close --def $(BUILD)/6_final.def $< $@
	python3 scripts/handoff_lef.py check --def $(BUILD)/6_final.def $@

# Grade set-up for the parent
$(VIEWS)/ssbv_grade.tcl: constraints/grade.sdc flow/grade.tcl scripts/handoff_grade.py
	@mkdir -p $(VIEWS)
	python3 scripts/handoff_grade.py --sdc constraints/grade.sdc --layout flow/grade.tcl $@

views: $(VIEW_LIBS) $(VIEWS)/ssbv.lef

# Everything that chip assembly takes, in one folder with a manifest
$(HANDOFF)/ssbv_manifest.csv: $(BUILD)/6_final.gds $(BUILD)/6_final.odb $(VIEW_FILES) scripts/handoff_manifest.py
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final.gds $(HANDOFF)/ssbv.gds
	cp $(BUILD)/6_final.v $(HANDOFF)/ssbv.v
	cp $(BUILD)/6_final.def $(HANDOFF)/ssbv.def
	cp $(VIEW_FILES) $(HANDOFF)/
	python3 scripts/handoff_manifest.py $(HANDOFF) $@ $(HANDOFF_NAMES)

handoff: $(HANDOFF)/ssbv_manifest.csv

# Port timing of the hand-off views against the block's own, at every corner
# A view cannot carry the clock reconvergence credit that the block gets where
# a port path and its reference register share clock buffers, so it is held
# to the block timed without that credit. The tolerance covers the view's
# table interpolation (22 ps at most on the layout of flow run 6).
HANDOFF_CHECK := $(BUILD)/checks/handoff
HANDOFF_TOLERANCE := 0.030

handoff-check: $(HANDOFF)/ssbv_manifest.csv
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do for view in block parent; do \
		name=$${view}_$${mode}_$${corner}; \
		CHECK_VIEW=$$view CHECK_MODE=$$mode CHECK_CORNER=$$corner HANDOFF=$(HANDOFF) \
			CHECK_OUTPUT=$(HANDOFF_CHECK)/$$name.tsv $(PNR_RUN) scripts/handoff_check.tcl \
			> $(HANDOFF_CHECK)/$$name.log 2>&1 || { tail -5 $(HANDOFF_CHECK)/$$name.log; status=1; }; \
	done; done; done; \
	python3 scripts/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE) $(HANDOFF_CHECK)/*.tsv \
		> $(HANDOFF_CHECK)/result.txt || status=1; \
	grep -h "^crossing:" $(HANDOFF_CHECK)/block_func_*.log >> $(HANDOFF_CHECK)/result.txt || status=1; \
	cat $(HANDOFF_CHECK)/result.txt; exit $$status

# Each hand-off script on a missing or bad input, which must fail
handoff-selftest: $(HANDOFF)/ssbv_manifest.csv
	HANDOFF=$(HANDOFF) VIEWS=$(VIEWS) HANDOFF_CHECK=$(HANDOFF_CHECK) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
		PNR_RUN="$(PNR_RUN)" bash scripts/handoff_selftest.sh
