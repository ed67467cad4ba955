.PHONY: views

VIEWS_DIR ?= build/views
VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_GDS ?= $(BUILD)/final.gds
VIEWS_PARASITICS ?= extract
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift
VIEWS_CHECKS := check check_func check_shift check_model

VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/jmd_$(corner).spef)
VIEWS_PHYSICAL := $(addprefix $(VIEWS_DIR)/,jmd.v jmd_pg.v jmd.lef) $(VIEWS_SPEF)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/jmd_$(mode).sdc)
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/jmd_$(corner).lib)
VIEWS_INPUTS := flow/lib/views.tcl $(OPEN_FILES) $(SDC_FILES) $(addprefix constraints/,jmd_func.sdc jmd_shift.sdc jmd_views.sdc) \
  signoff/jmd.limits.toml /opt/signoff/sdc.tcl
VIEWS_RUN := VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS) $(OPENROAD) flow/lib/views.tcl

# The stamp also records the parasitics mode, so that a dry run's estimate
# is never taken for an extraction.
$(VIEWS_DIR)/views.stamp: $(VIEWS_DB) FORCE
	@mkdir -p $(@D)
	@{ openroad -version 2>&1 | head -1; echo parasitics $(VIEWS_PARASITICS); sha256sum $(VIEWS_DB) $(VIEWS_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# netlists, LEF and SPEF in one session
$(VIEWS_PHYSICAL) &: $(VIEWS_DIR)/views.stamp
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_STEP=physical $(VIEWS_RUN) > $(VIEWS_DIR)/logs/physical.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/physical.log; exit 1; }
	@touch $(VIEWS_PHYSICAL)
	@grep '^elapsed' $(VIEWS_DIR)/logs/physical.log | tail -1

# each mode's SDC on the built tree, with every corner's SPEF
$(VIEWS_SDC): $(VIEWS_DIR)/jmd_%.sdc: $(VIEWS_DIR)/views.stamp $(VIEWS_SPEF)
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_STEP=$* $(VIEWS_RUN) > $(VIEWS_DIR)/logs/$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$*.log; exit 1; }
	@grep '^elapsed' $(VIEWS_DIR)/logs/$*.log | tail -1

# Each corner's Liberty in a session of its own, with only that corner's
# libraries and SPEF loaded.
$(VIEWS_LIBS): $(VIEWS_DIR)/jmd_%.lib: $(VIEWS_DIR)/views.stamp $(VIEWS_DIR)/jmd_%.spef
	@mkdir -p $(VIEWS_DIR)/logs
	VIEWS_STEP=$* $(VIEWS_RUN) > $(VIEWS_DIR)/logs/$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/$*.log; exit 1; }
	@grep '^elapsed' $(VIEWS_DIR)/logs/$*.log | tail -1

# Checks of the views, in four sessions since each reads one SDC. A session
# that stops counts as a failure whatever it printed.
$(VIEWS_DIR)/check.txt: $(VIEWS_PHYSICAL) $(VIEWS_SDC) $(VIEWS_LIBS)
	@rm -f $@.log
	status=0; for step in $(VIEWS_CHECKS); do \
	  VIEWS_STEP=$$step $(VIEWS_RUN) >> $@.log 2>&1 || status=1; \
	done; \
	grep -E '^(PASS|FAIL) ' $@.log > $@.new; cat $@.new; \
	if [ $$status -ne 0 ] || [ ! -s $@.new ]; then tail -5 $@.log; rm -f $@.new; exit 1; fi
	@mv $@.new $@

# The GDS is the flow's own final.gds.
views: $(VIEWS_PHYSICAL) $(VIEWS_SDC) $(VIEWS_LIBS) $(VIEWS_DIR)/check.txt $(VIEWS_GDS)
