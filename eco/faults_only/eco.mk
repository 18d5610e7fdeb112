# Release 2.1: the healthy-result filter, a metal-only change on the routed database of release 2.0

FAULTS_DIR := build/eco/faults_only
FAULTS_SOURCE := $(FAULTS_DIR)/src
FAULTS_PATCHES := eco/baseline_hold/baseline_hold.patch eco/faults_only/faults_only.patch
FAULTS_CONFIG := signoff/nozzle_sensor_faults_only.toml
FAULTS_MAKE := $(MAKE) --no-print-directory -C $(FAULTS_SOURCE) GRADE_SETTINGS=$(RESPIN_SETTINGS)
FAULTS_START := $(RESPIN_FLOW)/final

.PHONY: faults-source faults-synth faults-layout faults-eco faults-gds faults-equivalence faults-install faults-views \
    faults-update-views faults-power faults-spares faults-base-layers faults-floorplan faults-picture faults-checks \
    faults-bench faults-ci faults-signoff

# Copy the project and apply release 1.1's patch and this one
# The copy is laid again from the checkout on every call, and its own build folder is kept, so its stages rerun
# only when their inputs' content changes.
faults-source:
	@mkdir -p $(FAULTS_SOURCE)
	@rsync -a --checksum --exclude /build --exclude /.git --exclude /.ci . $(FAULTS_SOURCE)/
	@for patch in $(FAULTS_PATCHES); do \
	    (cd $(FAULTS_SOURCE) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$patch) \
	        || { echo "faults-source: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/relocate_design.py $(FAULTS_SOURCE)/design.json $(FAULTS_SOURCE) $(FAULTS_DIR)/design.json
	@echo "faults-source: $(FAULTS_PATCHES) applied to a copy in $(FAULTS_SOURCE), design in $(FAULTS_DIR)/design.json"

FAULTS_RTL_FILES = $(addprefix $(FAULTS_SOURCE)/,$(RTL_FILES))

# The stage pattern of the flow, with stamps and logs in the change's folder
# $(call faults_stage,NAME,INPUT_FILES,COMMAND,OUTPUT_FILES)
define faults_stage
	@mkdir -p $(FAULTS_DIR)
	@hash=$$( { echo '$(3)'; cat $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(FAULTS_DIR)/$(1).stamp ] && [ "$$(cat $(FAULTS_DIR)/$(1).stamp)" = "$$hash" ] && ls $(4) > /dev/null 2>&1; then \
	    echo "faults-$(1): inputs unchanged, kept"; \
	else \
	    rm -f $(FAULTS_DIR)/$(1).stamp; \
	    echo "faults-$(1): running, log in $(FAULTS_DIR)/$(1).log"; \
	    start=$$(date +%s); \
	    if $(3); then \
	        echo "$$hash" > $(FAULTS_DIR)/$(1).stamp; \
	        grep -E '^(synth|eco|equivalence):' $(FAULTS_DIR)/$(1).log || true; \
	        echo "$$(( $$(date +%s) - start ))" > $(FAULTS_DIR)/$(1).seconds; \
	        echo "faults-$(1): done in $$(( $$(date +%s) - start )) s"; \
	    else \
	        tail -20 $(FAULTS_DIR)/$(1).log; \
	        echo "faults-$(1): failed"; \
	        exit 1; \
	    fi; \
	fi
endef

# Synthesize the changed RTL with the released script, for the proofs
faults-synth: faults-source
	$(call faults_stage,synth,$(FAULTS_RTL_FILES) tools/synth.tcl $(SDC_FILES),$(call synthesize,$(FAULTS_DIR)/synth,$(FAULTS_RTL_FILES),$(FAULTS_DIR)/synth.log),$(FAULTS_DIR)/synth/nozzle_sensor.v)
	@python3 scripts/gating_share.py $(FAULTS_DIR)/synth/nozzle_sensor.v

# Join the spares on release 2.0's routed database and route the touched nets
FAULTS_LAYOUT_INPUTS := $(RESPIN_FLOW)/final.stamp $(LAYOUT_SCRIPTS) $(RESPIN_SETTINGS) flow/spare_change.tcl \
    eco/faults_only/eco.tcl eco/faults_only/connections.txt $(SDC_FILES)

# make signoff builds release 2.0 first and then passes an empty FAULTS_BASE, because release 2.0's own
# sign-off runs in that copy at the same time.
FAULTS_BASE ?= respin-layout

faults-layout: $(FAULTS_BASE)
	@$(MAKE) --no-print-directory faults-eco

# The change alone, on release 2.0's database as it stands
faults-eco:
	$(call faults_stage,layout,$(FAULTS_LAYOUT_INPUTS),GRADE_SETTINGS=$(RESPIN_SETTINGS) $(call place_route,eco/faults_only/eco.tcl,$(FAULTS_DIR)/layout.log),$(FAULTS_DIR)/final.odb $(FAULTS_DIR)/final.def $(FAULTS_DIR)/final.v)

# Merge the cell and memory layouts as the flow does, on the change's DEF
faults-gds: faults-layout
	$(call faults_stage,gds,$(FAULTS_DIR)/layout.stamp flow/merge_gds.py,$(subst $(FLOW_DIR)/,$(FAULTS_DIR)/,$(GDS_COMMAND)),$(FAULTS_DIR)/final.gds)

# Prove the changed netlist equal to the changed RTL, with scan held off
faults-equivalence: faults-layout faults-synth
	$(call faults_stage,equivalence,$(FAULTS_DIR)/layout.stamp $(FAULTS_DIR)/synth.stamp tools/equivalence.sh scripts/remove_ports.py,$(call prove_equivalence,$(FAULTS_DIR)/equivalence,$(FAULTS_DIR)/final.v,$(FAULTS_DIR)/synth/stages,$(FAULTS_RTL_FILES),$(FAULTS_DIR)/equivalence.log),$(FAULTS_DIR)/equivalence.log)

# Hand the changed layout to the copy's flow folder, so that its views and checks read it as the final layout
faults-install: faults-gds faults-source
	@mkdir -p $(FAULTS_SOURCE)/build/flow
	@for suffix in odb def v gds; do cmp -s $(FAULTS_DIR)/final.$$suffix $(FAULTS_SOURCE)/build/flow/final.$$suffix \
	    || cp $(FAULTS_DIR)/final.$$suffix $(FAULTS_SOURCE)/build/flow/final.$$suffix; done
	@cat $(addprefix $(FAULTS_DIR)/final.,odb def v gds) | sha256sum | cut -c1-64 > $(FAULTS_SOURCE)/build/flow/final.stamp
	@cp $(FAULTS_SOURCE)/build/flow/final.stamp $(FAULTS_SOURCE)/build/flow/gds.stamp
	@echo "faults-install: the changed layout is the final layout of $(FAULTS_SOURCE)"

# Views of release 2.1, whose abstract must equal release 1.0's
faults-views: faults-install
	@$(FAULTS_MAKE) views
	python3 scripts/check_views.py $(FAULTS_SOURCE)/build/views --def $(FAULTS_DIR)/final.def --modes $(VIEWS_MODES) \
	    --corners $(VIEWS_CORNER_NAMES) --tied $(foreach entry,$(VIEWS_TIED),'$(entry)') --same-lef views/nozzle_sensor.lef

faults-update-views: faults-views
	@mkdir -p views/2.1
	cp $(FAULTS_SOURCE)/build/views/nozzle_sensor.lef $(FAULTS_SOURCE)/build/views/nozzle_sensor_*.lib views/2.1/

# Power with the patched bench's activity
faults-power: faults-install
	@$(FAULTS_MAKE) power-check

# Hold the pool to the change: the spares that it lists joined and loaded, every other one tied and unloaded
faults-spares: faults-layout
	python3 scripts/check_spares.py $(FAULTS_DIR)/final.def --settings $(RESPIN_SETTINGS) --report $(FAULTS_DIR)/spares.rpt \
	    --used eco/faults_only/connections.txt --start $(RESPIN_FLOW)/final.def

# Base layers against release 2.0's masks
faults-base-layers: faults-gds $(FAULTS_BASE)
	python3 scripts/compare_base_layers.py $(RESPIN_FLOW)/final.gds $(FAULTS_DIR)/final.gds --metals

faults-floorplan: faults-layout
	python3 scripts/check_floorplan.py $(RESPIN_FLOW)/placed.def --routed $(FAULTS_DIR)/final.def

faults-picture: faults-layout
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/faults_only/picture.tcl > $(FAULTS_DIR)/picture.log 2>&1 \
	    || { tail -5 $(FAULTS_DIR)/picture.log; exit 1; }
	@grep "^eco picture:" $(FAULTS_DIR)/picture.log
	@echo "faults-picture: runs/layout-2.1.png"

# Own checks of release 2.1 on its routed database
faults-checks: faults-install faults-synth
	@$(FAULTS_MAKE) model-test four-state four-state-layout scan-shift gating-final SYNTH_NETLIST=$(CURDIR)/$(FAULTS_DIR)/synth/nozzle_sensor.v
	@$(MAKE) --no-print-directory faults-floorplan faults-spares faults-base-layers faults-equivalence

# The patched design and bench, as continuous integration runs them
faults-bench: faults-source
	signoff run $(FAULTS_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/faults_bench

# Continuous integration of release 2.1: the patched model and bench, the change on release 2.0's database,
# its proof and the spare check
# The change waits for release 2.0's own steps, since both call make in release 2.0's copy.
faults-ci: faults-bench respin-ci
	@$(FAULTS_MAKE) model-test
	@$(MAKE) --no-print-directory faults-equivalence faults-spares faults-floorplan

# Sign-off of release 2.1
# The own checks run whatever the verdict, and the target then fails with the command.
faults-signoff: faults-views faults-synth
	@$(MAKE) --no-print-directory faults-power
	@signoff run $(FAULTS_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/nozzle_sensor_faults_only; \
	    verdict=$$?; $(MAKE) --no-print-directory faults-checks || exit 1; exit $$verdict
