# Release 1.1: the baseline-hold change on the routed database of release 1.0

ECO_DIR := build/eco/baseline_hold
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCH := eco/baseline_hold/baseline_hold.patch
ECO_CONFIG := signoff/nozzle_sensor_baseline_hold.toml
ECO_MAKE := $(MAKE) --no-print-directory -C $(ECO_SOURCE)

.PHONY: eco-source eco-install eco-views eco-update-views eco-checks eco-power eco-floorplan eco-bench eco-ci eco-signoff

# Copy the project and apply the patch
# The copy is laid again from the checkout on every call, so that the patch always meets the released files. Its own
# build folder is kept, and its stages rerun only when their inputs' content changes.
eco-source:
	@mkdir -p $(ECO_SOURCE)
	@rsync -a --checksum --exclude /build --exclude /.git --exclude /.ci . $(ECO_SOURCE)/
	@cd $(ECO_SOURCE) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH) \
	    || { echo "eco-source: the patch does not apply"; exit 1; }
	@python3 scripts/relocate_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) $(ECO_DIR)/design.json
	@echo "eco-source: $(ECO_PATCH) applied to a copy in $(ECO_SOURCE), design in $(ECO_DIR)/design.json"

ECO_RTL_FILES = $(addprefix $(ECO_DIR)/src/,$(RTL_FILES))
ECO_MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach macro,$(ECO_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

# The stage pattern of the flow, with stamps and logs in the ECO's folder
# $(call eco_stage,NAME,INPUT_FILES,COMMAND,OUTPUT_FILES)
define eco_stage
	@mkdir -p $(ECO_DIR)
	@hash=$$( { echo '$(3)'; cat $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(ECO_DIR)/$(1).stamp ] && [ "$$(cat $(ECO_DIR)/$(1).stamp)" = "$$hash" ] && ls $(4) > /dev/null 2>&1; then \
	    echo "eco-$(1): inputs unchanged, kept"; \
	else \
	    rm -f $(ECO_DIR)/$(1).stamp; \
	    echo "eco-$(1): running, log in $(ECO_DIR)/$(1).log"; \
	    start=$$(date +%s); \
	    if $(3); then \
	        echo "$$hash" > $(ECO_DIR)/$(1).stamp; \
	        grep -E '^(synth|eco|equivalence):' $(ECO_DIR)/$(1).log || true; \
	        echo "$$(( $$(date +%s) - start ))" > $(ECO_DIR)/$(1).seconds; \
	        echo "eco-$(1): done in $$(( $$(date +%s) - start )) s"; \
	    else \
	        tail -20 $(ECO_DIR)/$(1).log; \
	        echo "eco-$(1): failed"; \
	        exit 1; \
	    fi; \
	fi
endef

.PHONY: eco-synth eco-logic eco-layout eco-gds eco-equivalence eco-timing eco-picture

# Synthesize the changed RTL with the released script, which reads the constraints of this folder
eco-synth: eco-source
	$(call eco_stage,synth,$(ECO_RTL_FILES) tools/synth.tcl $(SDC_FILES),$(call synthesize,$(ECO_DIR)/synth,$(ECO_RTL_FILES),$(ECO_DIR)/synth.log),$(ECO_DIR)/synth/nozzle_sensor.v)

# Find the cells that take the routed netlist to the new one
ECO_LOGIC_COMMAND = python3 scripts/eco_logic.py --database $(FLOW_DIR)/final.v --patched $(ECO_DIR)/synth/nozzle_sensor.v \
    $(foreach library,$(ECO_LIBERTY),--liberty $(library)) --def $(FLOW_DIR)/final.def \
    --constant scan_en=0 --constant scan_mode=0 --scan-twin sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 \
    --prefix eco_baseline_hold --output $(ECO_DIR)/patch.json --tcl $(ECO_DIR)/patch.tcl > $(ECO_DIR)/logic.log 2>&1

eco-logic: final-def eco-synth
	$(call eco_stage,logic,$(FLOW_DIR)/final.stamp $(ECO_DIR)/synth.stamp scripts/eco_logic.py,$(ECO_LOGIC_COMMAND),$(ECO_DIR)/patch.json $(ECO_DIR)/patch.tcl)

# Apply the patch to the routed database and route it
eco-layout: eco-logic
	$(call eco_stage,layout,$(ECO_DIR)/logic.stamp $(LAYOUT_SCRIPTS) flow/scan.tcl eco/baseline_hold/eco.tcl $(SDC_FILES),$(call place_route,eco/baseline_hold/eco.tcl,$(ECO_DIR)/layout.log),$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v)

# Merge the cell and memory layouts as the flow does, on the ECO's DEF
eco-gds: eco-layout
	$(call eco_stage,gds,$(ECO_DIR)/layout.stamp flow/merge_gds.py,$(subst $(FLOW_DIR)/,$(ECO_DIR)/,$(GDS_COMMAND)),$(ECO_DIR)/final.gds)

# Prove the ECO's netlist equal to the changed RTL, with scan held off
eco-equivalence: eco-layout
	$(call eco_stage,equivalence,$(ECO_DIR)/layout.stamp $(ECO_DIR)/synth.stamp tools/equivalence.sh scripts/remove_ports.py,$(call prove_equivalence,$(ECO_DIR)/equivalence,$(ECO_DIR)/final.v,$(ECO_DIR)/synth/stages,$(ECO_RTL_FILES),$(ECO_DIR)/equivalence.log),$(ECO_DIR)/equivalence.log)

# Time the ECO's database at both corners in both modes
eco-timing: eco-layout
	$(call eco_stage,timing,$(ECO_DIR)/layout.stamp $(LAYOUT_SCRIPTS) eco/baseline_hold/timing.tcl flow/clock_report.tcl $(SDC_FILES),$(call place_route,eco/baseline_hold/timing.tcl,$(ECO_DIR)/timing.log),$(ECO_DIR)/final_timing.rpt $(ECO_DIR)/final.spef)

# Picture of the new cells and their nets on the routed layout
eco-picture: eco-gds
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/baseline_hold/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/picture.log; exit 1; }
	@grep '^eco picture:' $(ECO_DIR)/picture.log
	@echo "eco-picture: runs/eco-baseline-hold.png"

# Hand the ECO's layout to the copy's flow folder, so that its views and checks read it as the final layout
ECO_FINAL := $(addprefix $(ECO_DIR)/final.,odb def v gds)

eco-install: eco-gds
	@mkdir -p $(ECO_SOURCE)/build/flow
	@for suffix in odb def v gds; do cmp -s $(ECO_DIR)/final.$$suffix $(ECO_SOURCE)/build/flow/final.$$suffix \
	    || cp $(ECO_DIR)/final.$$suffix $(ECO_SOURCE)/build/flow/final.$$suffix; done
	@cat $(ECO_FINAL) | sha256sum | cut -c1-64 > $(ECO_SOURCE)/build/flow/final.stamp
	@cp $(ECO_SOURCE)/build/flow/final.stamp $(ECO_SOURCE)/build/flow/gds.stamp
	@echo "eco-install: the ECO's layout is the final layout of $(ECO_SOURCE)"

# Views of release 1.1, from the ECO's database
# The abstract must equal release 1.0's, since the change leaves the outline and pins alone
eco-views: eco-install
	@$(ECO_MAKE) views
	python3 scripts/check_views.py $(ECO_SOURCE)/build/views --def $(ECO_DIR)/final.def --modes $(VIEWS_MODES) \
	    --corners $(VIEWS_CORNER_NAMES) --tied $(foreach entry,$(VIEWS_TIED),'$(entry)') --same-lef views/nozzle_sensor.lef

eco-update-views: eco-views
	@mkdir -p views/1.1
	cp $(ECO_SOURCE)/build/views/nozzle_sensor.lef $(ECO_SOURCE)/build/views/nozzle_sensor_*.lib views/1.1/

# Own checks of release 1.1 on the ECO's database, with the patched testbench's activity
eco-power: eco-install
	@$(ECO_MAKE) power-check

eco-floorplan: eco-install
	python3 scripts/check_floorplan.py $(ECO_DIR)/final.def --routed $(ECO_DIR)/final.def

eco-checks: eco-install
	@$(ECO_MAKE) model-test four-state four-state-layout scan-shift gating-final SYNTH_NETLIST=$(CURDIR)/$(ECO_DIR)/synth/nozzle_sensor.v
	@$(MAKE) --no-print-directory eco-floorplan eco-equivalence

# The patched design and bench, as continuous integration runs them
eco-bench: eco-source
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/eco_bench

# Continuous integration of release 1.1: the patched model and bench, the ECO through routing and its proof
eco-ci: eco-bench eco-equivalence
	@$(ECO_MAKE) model-test
	python3 scripts/check_floorplan.py $(ECO_DIR)/final.def --routed $(ECO_DIR)/final.def

# Sign-off of release 1.1
eco-signoff: eco-views
	@$(MAKE) --no-print-directory eco-power
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/nozzle_sensor_baseline_hold
	@$(MAKE) --no-print-directory eco-checks
