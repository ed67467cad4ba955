.PHONY: cts groute droute eco vt setup final gds

ROUTE_THREADS ?= 14
ROUTE_OPENROAD := ROUTE_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -no_splash -threads $(ROUTE_THREADS)
GROUTE_DENSITY_FILES := flow/lib/geometry.tcl flow/lib/groute_density.tcl flow/lib/groute_density.py flow/jmd/groute_density.tsv

$(BUILD)/6_cts.stamp: $(BUILD)/5_place.odb FORCE
	$(call stamp,$(BUILD)/5_place.odb flow/lib/cts.tcl flow/jmd/clock.tcl flow/lib/fanout.tcl flow/lib/macro_clear.tcl $(OPEN_FILES) $(SDC_FILES),openroad -version)

$(BUILD)/6_cts.odb: $(BUILD)/6_cts.stamp
	$(call openroad_stage,6_cts,flow/lib/cts.tcl)
	SKEW_DB=$@ SKEW_TABLE=$(BUILD)/reports/6_cts.port_skew.tsv $(OPENROAD) scripts/port_clock_skew.tcl \
	  > $(BUILD)/reports/6_cts.port_skew.txt 2>&1 || { tail -20 $(BUILD)/reports/6_cts.port_skew.txt; exit 1; }
	@grep -E 'port registers beyond|mean insertion less' $(BUILD)/reports/6_cts.port_skew.txt

$(BUILD)/7_groute.stamp: $(BUILD)/6_cts.odb FORCE
	$(call stamp,$(BUILD)/6_cts.odb flow/lib/groute.tcl flow/lib/macro_clear.tcl flow/jmd/layers.tcl $(GROUTE_DENSITY_FILES) $(OPEN_FILES) $(SDC_FILES),openroad -version)

$(BUILD)/7_groute.odb: $(BUILD)/7_groute.stamp
	$(call openroad_stage,7_groute,flow/lib/groute.tcl)

$(BUILD)/8_droute.stamp: $(BUILD)/7_groute.odb FORCE
	$(call stamp,$(BUILD)/7_groute.odb flow/lib/droute.tcl flow/lib/extract.tcl $(OPEN_FILES) $(SDC_FILES),openroad -version)

$(BUILD)/8_droute.odb: $(BUILD)/8_droute.stamp
	@mkdir -p $(LOGS)
	$(ROUTE_OPENROAD) flow/lib/droute.tcl > $(LOGS)/8_droute.log 2>&1 || { tail -20 $(LOGS)/8_droute.log; exit 1; }
	@touch $@

$(BUILD)/9_eco.stamp: $(BUILD)/8_droute.odb FORCE
	$(call stamp,$(BUILD)/8_droute.odb flow/lib/eco.tcl flow/lib/readings.tcl flow/jmd/layers.tcl flow/lib/merge_spef.py flow/lib/extract.tcl $(GROUTE_DENSITY_FILES) $(OPEN_FILES) $(SDC_FILES),openroad -version)

$(BUILD)/9_eco.odb: $(BUILD)/9_eco.stamp
	@mkdir -p $(LOGS)
	$(ROUTE_OPENROAD) flow/lib/eco.tcl > $(LOGS)/9_eco.log 2>&1 || { tail -20 $(LOGS)/9_eco.log; exit 1; }
	@touch $@

$(BUILD)/10_vt.stamp: $(BUILD)/9_eco.odb FORCE
	$(call stamp,$(BUILD)/9_eco.odb $(BUILD)/9_eco.spef flow/lib/vt_swap.tcl flow/lib/readings.tcl flow/jmd/layers.tcl $(OPEN_FILES) $(SDC_FILES),openroad -version)

$(BUILD)/10_vt.odb: $(BUILD)/10_vt.stamp
	$(call openroad_stage,10_vt,flow/lib/vt_swap.tcl)

$(BUILD)/11_setup.stamp: $(BUILD)/10_vt.odb FORCE
	$(call stamp,$(BUILD)/10_vt.odb $(BUILD)/9_eco.spef flow/lib/setup_eco.tcl flow/lib/readings.tcl flow/lib/extract.tcl flow/jmd/layers.tcl $(OPEN_FILES) $(SDC_FILES),openroad -version)

$(BUILD)/11_setup.odb: $(BUILD)/11_setup.stamp
	@mkdir -p $(LOGS)
	$(ROUTE_OPENROAD) flow/lib/setup_eco.tcl > $(LOGS)/11_setup.log 2>&1 || { tail -20 $(LOGS)/11_setup.log; exit 1; }
	@touch $@

$(BUILD)/final.stamp: $(BUILD)/11_setup.odb FORCE
	$(call stamp,$(BUILD)/11_setup.odb flow/lib/final.tcl $(OPEN_FILES),openroad -version)

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(OPENROAD) flow/lib/final.tcl > $(LOGS)/final.log 2>&1 || { tail -20 $(LOGS)/final.log; exit 1; }
	@touch $@

$(BUILD)/final.gds: $(BUILD)/final.odb flow/lib/stream.sh
	flow/lib/stream.sh $(BUILD)/final

cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb
droute: $(BUILD)/8_droute.odb
eco: $(BUILD)/9_eco.odb
vt: $(BUILD)/10_vt.odb
setup: $(BUILD)/11_setup.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
