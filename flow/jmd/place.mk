.PHONY: floorplan pdn place ir-floorplan ir-place check-floorplan flow-ci

PLACE_FILES := flow/lib/place.tcl flow/lib/fanout.tcl flow/lib/stitch.tcl flow/lib/macro_clear.tcl flow/jmd/groups.tcl

# stage rule: database, script, log
define openroad_stage
	@mkdir -p $(LOGS)
	$(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
	@touch $@
endef

$(BUILD)/3_floorplan.stamp: $(BUILD)/2_scan.odb FORCE
	$(call stamp,$(BUILD)/2_scan.odb flow/jmd/floorplan.tcl $(OPEN_FILES) $(SDC_FILES),openroad -version)

$(BUILD)/3_floorplan.odb: $(BUILD)/3_floorplan.stamp
	$(call openroad_stage,3_floorplan,flow/jmd/floorplan.tcl)
	@grep -E '^(cells|[0-9]+ narrow)|IFP-0104' $(LOGS)/3_floorplan.log

$(BUILD)/4_pdn.stamp: $(BUILD)/3_floorplan.odb FORCE
	$(call stamp,$(BUILD)/3_floorplan.odb flow/lib/pdn.tcl $(OPEN_FILES) $(SDC_FILES),openroad -version)

$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.stamp
	$(call openroad_stage,4_pdn,flow/lib/pdn.tcl)

$(BUILD)/5_place.stamp: $(BUILD)/4_pdn.odb FORCE
	$(call stamp,$(BUILD)/4_pdn.odb $(PLACE_FILES) $(OPEN_FILES) $(SDC_FILES),openroad -version)

$(BUILD)/5_place.odb: $(BUILD)/5_place.stamp
	$(call openroad_stage,5_place,flow/lib/place.tcl)

floorplan: $(BUILD)/3_floorplan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb

ir-floorplan: $(BUILD)/4_pdn.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/lib/ir.tcl > $(LOGS)/ir_floorplan.log 2>&1 || { tail -20 $(LOGS)/ir_floorplan.log; exit 1; }
	@cat $(BUILD)/reports/ir_4_pdn.txt

ir-place: $(BUILD)/5_place.odb
	@mkdir -p $(LOGS)
	IR_STAGE=5_place $(OPENROAD) flow/lib/ir.tcl > $(LOGS)/ir_place.log 2>&1 || { tail -20 $(LOGS)/ir_place.log; exit 1; }
	@cat $(BUILD)/reports/ir_5_place.txt

check-floorplan:
	$(OPENROAD) flow/check_floorplan.tcl

# CI stops after global placement. It fails on a constraint that matches
# nothing, an unconstrained endpoint, a supply pin off the grid (place.tcl
# stops on that) or a floorplan off its targets.
$(BUILD)/5_global.stamp: $(BUILD)/4_pdn.odb FORCE
	$(call stamp,$(BUILD)/4_pdn.odb $(PLACE_FILES) $(OPEN_FILES) $(SDC_FILES),openroad -version)

$(BUILD)/5_global.odb: $(BUILD)/5_global.stamp
	@mkdir -p $(LOGS)
	STOP_AFTER_GLOBAL=1 $(OPENROAD) flow/lib/place.tcl > $(LOGS)/5_global.log 2>&1 || { tail -20 $(LOGS)/5_global.log; exit 1; }
	@touch $@

flow-ci: $(BUILD)/5_global.odb
	@! grep -E 'STA-[0-9]+.* not found' $(LOGS)/5_global.log
	@test ! -s $(BUILD)/reports/5_place.check_setup.txt || { cat $(BUILD)/reports/5_place.check_setup.txt; exit 1; }
	python3 scripts/own_checks.py "PLACED_DB=$(BUILD)/5_global.odb $(OPENROAD) flow/check_floorplan.tcl"
	@cat $(BUILD)/reports/5_global.summary.txt
