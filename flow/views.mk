# Hand-off views of cdm, included by the Makefile

VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SCRIPT := flow/views.tcl $(SETTINGS) flow/settings_route.tcl
SIGNOFF_PARASITICS ?= build/signoff/cdm/parasitics

.PHONY: views pin-table check-copies test-check-copies

# The sign-off run compares the committed views with these (check rebuilt).
signoff: views

views: $(VIEWS)/cdm.gds $(VIEWS)/cdm.v $(VIEWS)/cdm.lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cdm_$(corner).lib $(VIEWS)/cdm_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/cdm_$(mode).sdc) \
  $(VIEWS)/cdm_pins.csv $(VIEWS)/pin_timing.rst

# The views start from the finish stage's files and never rebuild them.
$(VIEWS)/cdm.gds: $(BUILD)/6_final.odb | $(LOGS)
	@test -f $(BUILD)/6_final.gds || (echo "$(BUILD)/6_final.gds is missing, run make finish"; exit 1)
	mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.gds $@

$(VIEWS)/cdm.v: $(BUILD)/6_final.odb | $(LOGS)
	mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.v $@

$(VIEWS)/timing/cdm_common.sdc: $(CONSTRAINTS) $(VIEW_SCRIPT) | $(LOGS)
	CDM_VIEW=constraints $(RUN_OPENROAD) flow/views.tcl > $(LOGS)/views_constraints.log 2>&1 || (tail -20 $(LOGS)/views_constraints.log; exit 1)

$(VIEWS)/cdm.lef: $(BUILD)/6_final.odb $(VIEW_SCRIPT) | $(LOGS)
	CDM_VIEW=abstract $(RUN_OPENROAD) flow/views.tcl > $(LOGS)/views_abstract.log 2>&1 || (tail -20 $(LOGS)/views_abstract.log; exit 1)

# The budgets at the pins start from the block's mean clock arrival, which
# the model sessions measure.
$(VIEWS)/cdm_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cdm_$(corner).lib) $(VIEW_SCRIPT) | $(LOGS)
	CDM_VIEW=sdc CDM_MODE=$* $(RUN_OPENROAD) flow/views.tcl > $(LOGS)/views_sdc_$*.log 2>&1 || (tail -20 $(LOGS)/views_sdc_$*.log; exit 1)

# parasitics
# The sign-off run's extraction is taken when it is newer than the database.
# Otherwise the platform's rules extract once, and that file serves every
# corner, because the platform has a single set of rules.
$(VIEWS)/cdm_%.spef: $(BUILD)/6_final.odb | $(LOGS)
	mkdir -p $(VIEWS)/timing
	if [ $(SIGNOFF_PARASITICS)/$*.spef -nt $(BUILD)/6_final.odb ]; then \
	  cp $(SIGNOFF_PARASITICS)/$*.spef $@ && echo "$*: sign-off extraction $(SIGNOFF_PARASITICS)/$*.spef" > $(VIEWS)/timing/spef_$*.source; \
	else \
	  if [ ! $(VIEWS)/timing/extracted.spef -nt $(BUILD)/6_final.odb ]; then \
	    CDM_VIEW=extract $(RUN_OPENROAD) flow/views.tcl > $(LOGS)/views_extract.log 2>&1 || (tail -20 $(LOGS)/views_extract.log; exit 1); \
	  fi && cp $(VIEWS)/timing/extracted.spef $@ && echo "$*: extract_parasitics, rcx_patterns.rules" > $(VIEWS)/timing/spef_$*.source; \
	fi

# timing model, one session a corner
$(VIEWS)/cdm_%.lib: $(VIEWS)/cdm_%.spef $(VIEWS)/timing/cdm_common.sdc $(VIEW_SCRIPT) | $(LOGS)
	CDM_VIEW=model CDM_CORNER=$* $(RUN_OPENROAD) flow/views.tcl > $(LOGS)/views_model_$*.log 2>&1 || (tail -20 $(LOGS)/views_model_$*.log; exit 1)

$(VIEWS)/timing/pins_model_%.txt: $(VIEWS)/cdm_%.lib $(VIEWS)/cdm.lef $(VIEWS)/cdm_func.sdc | $(LOGS)
	CDM_VIEW=compare CDM_CORNER=$* $(RUN_OPENROAD) flow/views.tcl > $(LOGS)/views_compare_$*.log 2>&1 || (tail -20 $(LOGS)/views_compare_$*.log; exit 1)

$(VIEWS)/pin_timing.rst: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/timing/pins_model_$(corner).txt)
	CDM_VIEW=table $(RUN_OPENROAD) flow/views.tcl > $(LOGS)/views_table.log 2>&1 || (tail -20 $(LOGS)/views_table.log; exit 1)

# pin order
$(VIEWS)/cdm_pins.csv: $(BUILD)/6_final.odb scripts/pin_table.tcl | $(LOGS)
	mkdir -p $(VIEWS)
	PIN_ODB=$(BUILD)/6_final.odb PIN_CSV=$@ $(RUN_OPENROAD) scripts/pin_table.tcl > $(LOGS)/pin_table.log 2>&1 || (tail -20 $(LOGS)/pin_table.log; exit 1)

# The integration notes carry the same table. This target rewrites it there.
pin-table: $(BUILD)/6_final.odb scripts/pin_table.tcl | $(LOGS)
	PIN_ODB=$(BUILD)/6_final.odb PIN_DOC=doc/integration.rst $(RUN_OPENROAD) scripts/pin_table.tcl > $(LOGS)/pin_table_doc.log 2>&1 || (tail -20 $(LOGS)/pin_table_doc.log; exit 1)

# eight copies on the chip's bump grid
check-copies: views
	CHECK_VIEWS=$(VIEWS) $(RUN_OPENROAD) scripts/check_copies.tcl > $(LOGS)/check_copies.log 2>&1 || (tail -30 $(LOGS)/check_copies.log; exit 1)
	grep '^PASS\|^FAIL' $(LOGS)/check_copies.log

test-check-copies: views
	CHECK_VIEWS=$(VIEWS) tests/test_check_copies.sh
