# Layout flow targets

include tools/tools.mk

FLOW_DIR := build/flow
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# A speed grade builds with its own settings over the shared ones, and with its own functional constraints.
# Without one, the flow builds release 1.0 and leaves the grades' constraint files out of its stages.
GRADE_SETTINGS ?=
SYNTH_SDC ?= constraints/nozzle_sensor_func.sdc
GRADE_SDC_FILES := $(wildcard constraints/*mhz_*.sdc)
SDC_FILES := $(filter-out constraints/views_%.sdc $(if $(GRADE_SETTINGS),,$(GRADE_SDC_FILES)),$(wildcard constraints/*.sdc))
LAYOUT_SCRIPTS := flow/settings.tcl flow/setup.tcl tools/layout_hooks.tcl $(GRADE_SETTINGS)

# Run a stage only when the content of its inputs changed
# $(call stage,NAME,INPUT_FILES,COMMAND,OUTPUT_FILES). The stamp holds a hash of the command and of every input,
# the previous stage's stamp among them, so a change anywhere upstream reaches every later stage.
define stage
	@mkdir -p $(FLOW_DIR)
	@hash=$$( { echo '$(3)'; cat $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_DIR)/$(1).stamp ] && [ "$$(cat $(FLOW_DIR)/$(1).stamp)" = "$$hash" ] && ls $(4) > /dev/null 2>&1; then \
	    echo "$(1): inputs unchanged, kept"; \
	else \
	    rm -f $(FLOW_DIR)/$(1).stamp; \
	    echo "$(1): running, log in $(FLOW_DIR)/$(1).log"; \
	    start=$$(date +%s); \
	    if $(3); then \
	        echo "$$hash" > $(FLOW_DIR)/$(1).stamp; \
	        grep -E '^(synth|floorplan|scan|place|report|cts|route|eco|finish|timing|checks|gds|equivalence):' $(FLOW_DIR)/$(1).log || true; \
	        echo "$$(( $$(date +%s) - start ))" > $(FLOW_DIR)/$(1).seconds; \
	        echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    else \
	        tail -20 $(FLOW_DIR)/$(1).log; \
	        echo "$(1): failed"; \
	        exit 1; \
	    fi; \
	fi
endef

.PHONY: synth floorplan pdn place report placed-def picture floorplan-picture check-floorplan

synth:
	@test -f design.json || { echo "synth: design.json is missing"; exit 1; }
	$(call stage,synth,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),$(call synthesize,$(FLOW_DIR),$(RTL_FILES),$(FLOW_DIR)/synth.log),$(FLOW_DIR)/nozzle_sensor.v)
	@python3 scripts/gating_share.py $(FLOW_DIR)/nozzle_sensor.v

floorplan: synth
	$(call stage,floorplan,$(FLOW_DIR)/synth.stamp $(LAYOUT_SCRIPTS) flow/floorplan.tcl flow/scan.tcl $(SDC_FILES),$(call place_route,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log),$(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/floorplan.def)

pdn: floorplan
	$(call stage,pdn,$(FLOW_DIR)/floorplan.stamp $(LAYOUT_SCRIPTS) flow/pdn.tcl,$(call place_route,flow/pdn.tcl,$(FLOW_DIR)/pdn.log),$(FLOW_DIR)/pdn.odb $(FLOW_DIR)/pdn.def)

place: pdn
	$(call stage,place,$(FLOW_DIR)/pdn.stamp $(LAYOUT_SCRIPTS) flow/place.tcl flow/spares.tcl scripts/spare_sites.py flow/scan.tcl flow/scan_enable.tcl $(SDC_FILES),$(call place_route,flow/place.tcl,$(FLOW_DIR)/place.log),$(FLOW_DIR)/placed.odb $(FLOW_DIR)/placed.def)

report: place
	$(call stage,report,$(FLOW_DIR)/place.stamp $(LAYOUT_SCRIPTS) flow/report.tcl,$(call place_route,flow/report.tcl,$(FLOW_DIR)/report.log),$(FLOW_DIR)/placed_timing.rpt)

# The placed DEF is what an early sign-off run reads
placed-def: place
	@echo "placed-def: $(FLOW_DIR)/placed.def"

# The placed layout gives the floorplan, the routed one the wires
check-floorplan: route
	python3 scripts/check_floorplan.py $(FLOW_DIR)/placed.def --routed $(FLOW_DIR)/routed.def

picture: place
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@echo "picture: runs/placed.png"

# Floorplan picture at a readable scale, with the memories, keep-out and pin edges
floorplan-picture: place
	klayout -zz -r flow/floorplan_picture.py -rd def_file=$(FLOW_DIR)/placed.def -rd picture=runs/floorplan.png

# Clock tree, routing, ECO and final views

.PHONY: cts route layout-checks flow-ci eco final-def timing gds finish layout-picture equivalence

# Check the scan_en tree at one corner a session, with its case analysis lifted: $(call report_scan_enable,STAGE,CORNER)
report_scan_enable = SCAN_ENABLE_STAGE=$(1) SCAN_ENABLE_CORNER=$(2) \
    $(call place_route,flow/scan_enable_report.tcl,$(FLOW_DIR)/scan_enable_$(1)_$(2).log) \
    && grep -h "^scan_en:" $(FLOW_DIR)/scan_enable_$(1)_$(2).log \
    || { tail -5 $(FLOW_DIR)/scan_enable_$(1)_$(2).log; false; }
scan_enable_reports = $(foreach corner,slow fast,$(FLOW_DIR)/scan_enable_$(1)_$(corner).rpt)

cts: place
	$(call stage,cts,$(FLOW_DIR)/place.stamp $(LAYOUT_SCRIPTS) flow/cts.tcl flow/clock_report.tcl flow/scan.tcl flow/scan_enable.tcl flow/scan_enable_report.tcl $(SDC_FILES),$(call place_route,flow/cts.tcl,$(FLOW_DIR)/cts.log) && { $(call report_scan_enable,cts,slow); } && { $(call report_scan_enable,cts,fast); },$(FLOW_DIR)/cts.odb $(FLOW_DIR)/cts.def $(call scan_enable_reports,cts))

route: cts
	$(call stage,route,$(FLOW_DIR)/cts.stamp $(LAYOUT_SCRIPTS) flow/route.tcl $(SDC_FILES),$(call place_route,flow/route.tcl,$(FLOW_DIR)/route.log),$(FLOW_DIR)/routed.odb $(FLOW_DIR)/routed.def)

layout-checks: route
	$(call stage,checks,$(FLOW_DIR)/route.stamp $(LAYOUT_SCRIPTS) flow/layout_checks.tcl $(SDC_FILES),$(call place_route,flow/layout_checks.tcl,$(FLOW_DIR)/checks.log),$(FLOW_DIR)/layout_checks.rpt)

# Synthesis through detailed routing, held to the checks of continuous integration
flow-ci: layout-checks
	python3 scripts/check_flow.py $(FLOW_DIR)

# The ECO stage repairs what the routed database still misses, and keeps it as it is otherwise
# ECO_PARASITICS=build/signoff_probe/parasitics times it on a sign-off run's extraction in place of the flow's.
ECO_PARASITICS ?=
eco: route
	$(call stage,eco,$(FLOW_DIR)/route.stamp $(LAYOUT_SCRIPTS) flow/eco.tcl $(SDC_FILES) $(wildcard $(ECO_PARASITICS)/*.spef),$(if $(ECO_PARASITICS),ECO_PARASITICS=$(ECO_PARASITICS)) $(call place_route,flow/eco.tcl,$(FLOW_DIR)/eco.log),$(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.def)

final-def: eco
	$(call stage,final,$(FLOW_DIR)/eco.stamp $(LAYOUT_SCRIPTS) flow/finish.tcl,$(call place_route,flow/finish.tcl,$(FLOW_DIR)/final.log),$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v)

timing: final-def
	$(call stage,timing,$(FLOW_DIR)/final.stamp $(LAYOUT_SCRIPTS) flow/timing.tcl flow/clock_report.tcl flow/scan_enable_report.tcl $(SDC_FILES),$(call place_route,flow/timing.tcl,$(FLOW_DIR)/timing.log) && { $(call report_scan_enable,timing,slow); } && { $(call report_scan_enable,timing,fast); },$(FLOW_DIR)/final_timing.rpt $(FLOW_DIR)/final.spef $(call scan_enable_reports,timing))

# Hold the early memories' clock lead over the registers to the planned window, one corner a session
.PHONY: macro-clock
macro-clock: timing
	@for corner in slow fast; do \
	    MACRO_CLOCK_CORNER=$$corner $(call place_route,flow/macro_clock.tcl,$(FLOW_DIR)/macro_clock_$$corner.log); \
	    status=$$?; grep -h '^macro clock:' $(FLOW_DIR)/macro_clock_$$corner.log; \
	    [ $$status -eq 0 ] || { grep -h 'Error' $(FLOW_DIR)/macro_clock_$$corner.log; exit 1; }; \
	done

# Merge the kit's cell and memory layouts into the routed design
# The memories' layouts hold empty filler cells of their own, which the merge lets pass.
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
GDS_COMMAND = klayout -zz -r flow/merge_gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$(FLOW_DIR)/final.gds \
    -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd top=nozzle_sensor -rd empty_prefix=RM_IHPSG13_1P_BITKIT_ \
    -rd lef_files="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
    -rd cell_files="$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)" \
    > $(FLOW_DIR)/gds.log 2>&1

gds: final-def
	$(call stage,gds,$(FLOW_DIR)/final.stamp flow/merge_gds.py,$(GDS_COMMAND),$(FLOW_DIR)/final.gds)

finish: timing gds layout-picture

layout-picture: final-def
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_picture.tcl > $(FLOW_DIR)/layout_picture.log 2>&1
	@echo "layout-picture: runs/layout.png"

# Prove the final netlist equal to the RTL, with scan held off
equivalence: final-def
	$(call stage,equivalence,$(FLOW_DIR)/final.stamp $(RTL_FILES) tools/equivalence.sh scripts/remove_ports.py,$(call prove_equivalence,$(FLOW_DIR)/equivalence,$(FLOW_DIR)/final.v,$(FLOW_DIR)/stages,$(RTL_FILES),$(FLOW_DIR)/equivalence.log),$(FLOW_DIR)/equivalence.log)

