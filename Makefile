SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/jmd
LOGS := $(BUILD)/logs
PLATFORM := build/platform
RTL := $(sort $(wildcard rtl/*.sv))

PLATFORM_FILES := $(addprefix $(PLATFORM)/,platform.tcl dont_use.tcl rc.tcl layers.tcl cells.txt clock_cells.txt physical_cells.txt)
OPEN_FILES := flow/lib/open.tcl flow/jmd/setup.tcl flow/jmd/rc_fit.tcl flow/jmd/wire_rc.tcl flow/jmd/margins.tcl $(PLATFORM_FILES)
SDC_FILES := $(addprefix constraints/,jmd_flow.sdc jmd_common.sdc jmd_board.sdc jmd_ports.sdc jmd_resets.sdc jmd_paths.sdc)

OPENROAD := openroad -exit -no_init -no_splash -threads 4

# A stage reruns when the content of its inputs changes, whatever the file dates.
# The stamp holds the tool version and a hash of every input, and is rewritten
# only when that differs.
define stamp
	@mkdir -p $(@D)
	@{ $(2) 2>&1 | head -1; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all platform synth scan clean FORCE
all: gds views

platform:
	@mkdir -p $(PLATFORM)
	python3 flow/lib/platform.py --out $(PLATFORM)

$(BUILD)/1_synth.stamp: platform FORCE
	$(call stamp,$(RTL) flow/lib/synth.tcl flow/jmd/setup.tcl $(PLATFORM_FILES),yosys -V)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@mkdir -p $(LOGS)
	RTL="$(RTL)" yosys -c flow/lib/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@touch $@
	@cat $(BUILD)/reports/synth_flops.txt
	@grep -m1 'Chip area' $(BUILD)/reports/synth_stat.txt

synth: $(BUILD)/1_synth.v

$(BUILD)/2_scan.stamp: $(BUILD)/1_synth.v platform FORCE
	$(call stamp,$(BUILD)/1_synth.v flow/lib/scan.tcl $(OPEN_FILES) $(SDC_FILES),openroad -version)

$(BUILD)/2_scan.odb: $(BUILD)/2_scan.stamp
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/lib/scan.tcl > $(LOGS)/2_scan.log 2>&1 || { tail -20 $(LOGS)/2_scan.log; exit 1; }
	@touch $@
	@cat $(BUILD)/reports/2_scan.flops.txt | head -2
	@cat $(BUILD)/reports/2_scan.summary.txt

scan: $(BUILD)/2_scan.odb

clean:
	rm -rf $(BUILD) $(PLATFORM)

-include flow/jmd/place.mk
-include flow/ci.mk
-include flow/jmd/route.mk
-include flow/views.mk

# Sign-off: the flow from a clean checkout to GDS and views, the sign-off
# run, then the project's own checks on the same databases. A failing
# sign-off run does not stop the own checks; make fails if either failed.
SIGNOFF_OUT := build/signoff/jmd
SIGNOFF_ARGS ?= --record
OWN_CHECKS = \
	"python3 model/check_model.py" \
	"python3 scripts/power_sources.py --check --vsrc $(BUILD)" \
	"PLACED_DB=$(BUILD)/final.odb $(OPENROAD) flow/check_floorplan.tcl" \
	"python3 scripts/scan_shift.py $(BUILD)/final.odb" \
	"python3 scripts/reset_sim.py $(BUILD)/final.odb" \
	"FIGURES_DB=$(BUILD)/final.odb $(OPENROAD) scripts/placement_figures.tcl" \
	"python3 scripts/rc_fit.py --db $(BUILD)/final.odb --parasitics $(SIGNOFF_OUT)/parasitics" \
	"python3 scripts/groute_cap.py --db $(BUILD)/final.odb --parasitics $(SIGNOFF_OUT)/parasitics" \
	"python3 scripts/stage_margins.py --report $(SIGNOFF_OUT)/report.json"

.PHONY: signoff own-checks
signoff: gds views ir-floorplan
	@mkdir -p $(LOGS)
	signoff run signoff/jmd.toml -j 12 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > $(LOGS)/signoff.log 2>&1; status=$$?; \
	  tail -3 $(LOGS)/signoff.log; \
	  python3 scripts/own_checks.py $(OWN_CHECKS) || status=1; \
	  exit $$status

own-checks:
	python3 scripts/own_checks.py $(OWN_CHECKS)
