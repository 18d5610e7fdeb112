# Release 2.2: an acknowledged register access is not performed again after a core reset, as a metal-only change
# on the routed database of release 2.1

ACCESS_DIR := build/eco/access_once
ACCESS_SOURCE := $(ACCESS_DIR)/src
ACCESS_PATCHES := $(FAULTS_PATCHES) eco/access_once/access_once.patch
ACCESS_CONFIG := signoff/nozzle_sensor_access_once.toml
ACCESS_MAKE := $(MAKE) --no-print-directory -C $(ACCESS_SOURCE) GRADE_SETTINGS=$(RESPIN_SETTINGS)

.PHONY: access-source access-synth access-layout access-eco access-gds access-equivalence access-install access-views \
    access-update-views access-power access-spares access-base-layers access-floorplan access-picture access-checks \
    access-bench access-ci access-signoff

# Copy the project and apply the patches of releases 1.1 and 2.1 and this one
# The copy is laid again from the checkout on every call, and its own build folder is kept, so its stages rerun
# only when their inputs' content changes.
access-source:
	@mkdir -p $(ACCESS_SOURCE)
	@rsync -a --checksum --exclude /build --exclude /.git --exclude /.ci . $(ACCESS_SOURCE)/
	@for patch in $(ACCESS_PATCHES); do \
	    (cd $(ACCESS_SOURCE) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$patch) \
	        || { echo "access-source: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/relocate_design.py $(ACCESS_SOURCE)/design.json $(ACCESS_SOURCE) $(ACCESS_DIR)/design.json
	@echo "access-source: $(ACCESS_PATCHES) applied to a copy in $(ACCESS_SOURCE), design in $(ACCESS_DIR)/design.json"

ACCESS_RTL_FILES = $(addprefix $(ACCESS_SOURCE)/,$(RTL_FILES))

# The stage pattern of the flow, with stamps and logs in the change's folder
# $(call access_stage,NAME,INPUT_FILES,COMMAND,OUTPUT_FILES)
define access_stage
	@mkdir -p $(ACCESS_DIR)
	@hash=$$( { echo '$(3)'; cat $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(ACCESS_DIR)/$(1).stamp ] && [ "$$(cat $(ACCESS_DIR)/$(1).stamp)" = "$$hash" ] && ls $(4) > /dev/null 2>&1; then \
	    echo "access-$(1): inputs unchanged, kept"; \
	else \
	    rm -f $(ACCESS_DIR)/$(1).stamp; \
	    echo "access-$(1): running, log in $(ACCESS_DIR)/$(1).log"; \
	    start=$$(date +%s); \
	    if $(3); then \
	        echo "$$hash" > $(ACCESS_DIR)/$(1).stamp; \
	        grep -E '^(synth|eco|equivalence):' $(ACCESS_DIR)/$(1).log || true; \
	        echo "$$(( $$(date +%s) - start ))" > $(ACCESS_DIR)/$(1).seconds; \
	        echo "access-$(1): done in $$(( $$(date +%s) - start )) s"; \
	    else \
	        tail -20 $(ACCESS_DIR)/$(1).log; \
	        echo "access-$(1): failed"; \
	        exit 1; \
	    fi; \
	fi
endef

# Synthesize the changed RTL with the released script, for the proofs
access-synth: access-source
	$(call access_stage,synth,$(ACCESS_RTL_FILES) tools/synth.tcl $(SDC_FILES),$(call synthesize,$(ACCESS_DIR)/synth,$(ACCESS_RTL_FILES),$(ACCESS_DIR)/synth.log),$(ACCESS_DIR)/synth/nozzle_sensor.v)
	@python3 scripts/gating_share.py $(ACCESS_DIR)/synth/nozzle_sensor.v

# Join the spares on release 2.1's routed database and route the touched nets
ACCESS_LAYOUT_INPUTS := $(FAULTS_DIR)/layout.stamp $(LAYOUT_SCRIPTS) $(RESPIN_SETTINGS) flow/spare_change.tcl \
    eco/access_once/eco.tcl eco/access_once/connections.txt $(SDC_FILES)

# make signoff builds release 2.1 first and then passes an empty ACCESS_BASE, because release 2.1's own
# sign-off runs at the same time.
ACCESS_BASE ?= faults-layout

access-layout: $(ACCESS_BASE)
	@$(MAKE) --no-print-directory access-eco

# The change alone, on release 2.1's database as it stands
access-eco:
	$(call access_stage,layout,$(ACCESS_LAYOUT_INPUTS),GRADE_SETTINGS=$(RESPIN_SETTINGS) $(call place_route,eco/access_once/eco.tcl,$(ACCESS_DIR)/layout.log),$(ACCESS_DIR)/final.odb $(ACCESS_DIR)/final.def $(ACCESS_DIR)/final.v)

# Merge the cell and memory layouts as the flow does, on the change's DEF
access-gds: access-layout
	$(call access_stage,gds,$(ACCESS_DIR)/layout.stamp flow/merge_gds.py,$(subst $(FLOW_DIR)/,$(ACCESS_DIR)/,$(GDS_COMMAND)),$(ACCESS_DIR)/final.gds)

# Prove the changed netlist equal to the changed RTL, with scan held off
access-equivalence: access-layout access-synth
	$(call access_stage,equivalence,$(ACCESS_DIR)/layout.stamp $(ACCESS_DIR)/synth.stamp tools/equivalence.sh scripts/remove_ports.py,$(call prove_equivalence,$(ACCESS_DIR)/equivalence,$(ACCESS_DIR)/final.v,$(ACCESS_DIR)/synth/stages,$(ACCESS_RTL_FILES),$(ACCESS_DIR)/equivalence.log),$(ACCESS_DIR)/equivalence.log)

# Hand the changed layout to the copy's flow folder, so that its views and checks read it as the final layout
access-install: access-gds access-source
	@mkdir -p $(ACCESS_SOURCE)/build/flow
	@for suffix in odb def v gds; do cmp -s $(ACCESS_DIR)/final.$$suffix $(ACCESS_SOURCE)/build/flow/final.$$suffix \
	    || cp $(ACCESS_DIR)/final.$$suffix $(ACCESS_SOURCE)/build/flow/final.$$suffix; done
	@cat $(addprefix $(ACCESS_DIR)/final.,odb def v gds) | sha256sum | cut -c1-64 > $(ACCESS_SOURCE)/build/flow/final.stamp
	@cp $(ACCESS_SOURCE)/build/flow/final.stamp $(ACCESS_SOURCE)/build/flow/gds.stamp
	@echo "access-install: the changed layout is the final layout of $(ACCESS_SOURCE)"

# Views of release 2.2, whose abstract must equal release 1.0's
access-views: access-install
	@$(ACCESS_MAKE) views
	python3 scripts/check_views.py $(ACCESS_SOURCE)/build/views --def $(ACCESS_DIR)/final.def --modes $(VIEWS_MODES) \
	    --corners $(VIEWS_CORNER_NAMES) --tied $(foreach entry,$(VIEWS_TIED),'$(entry)') --same-lef views/nozzle_sensor.lef

access-update-views: access-views
	@mkdir -p views/2.2
	cp $(ACCESS_SOURCE)/build/views/nozzle_sensor.lef $(ACCESS_SOURCE)/build/views/nozzle_sensor_*.lib views/2.2/

# Power with the patched bench's activity
access-power: access-install
	@$(ACCESS_MAKE) power-check

# Hold the pool to both changes: the spares that they list joined and loaded, every other one tied and unloaded
access-spares: access-layout
	python3 scripts/check_spares.py $(ACCESS_DIR)/final.def --settings $(RESPIN_SETTINGS) --report $(ACCESS_DIR)/spares.rpt \
	    --used eco/faults_only/connections.txt --start $(RESPIN_FLOW)/final.def \
	    --used eco/access_once/connections.txt --start $(FAULTS_DIR)/final.def

# Base layers against release 2.0's masks, which release 2.1 kept
access-base-layers: access-gds $(ACCESS_BASE)
	python3 scripts/compare_base_layers.py $(RESPIN_FLOW)/final.gds $(ACCESS_DIR)/final.gds --metals

access-floorplan: access-layout
	python3 scripts/check_floorplan.py $(RESPIN_FLOW)/placed.def --routed $(ACCESS_DIR)/final.def

access-picture: access-layout
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/access_once/picture.tcl > $(ACCESS_DIR)/picture.log 2>&1 \
	    || { tail -5 $(ACCESS_DIR)/picture.log; exit 1; }
	@grep "^eco picture:" $(ACCESS_DIR)/picture.log
	@echo "access-picture: runs/layout-2.2.png"

# Own checks of release 2.2 on its routed database
access-checks: access-install access-synth
	@$(ACCESS_MAKE) model-test four-state four-state-layout scan-shift gating-final SYNTH_NETLIST=$(CURDIR)/$(ACCESS_DIR)/synth/nozzle_sensor.v
	@$(MAKE) --no-print-directory access-floorplan access-spares access-base-layers access-equivalence

# The patched design and bench, as continuous integration runs them
access-bench: access-source
	signoff run $(ACCESS_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/access_bench

# Continuous integration of release 2.2: the patched model and bench, the change on release 2.1's database, its
# proof and the spare check
# The change waits for release 2.1's own steps, since it starts from release 2.1's database.
access-ci: access-bench faults-ci
	@$(ACCESS_MAKE) model-test
	@$(MAKE) --no-print-directory access-equivalence access-spares access-floorplan

# Sign-off of release 2.2
# The own checks run whatever the verdict, and the target then fails with the command.
access-signoff: access-views access-synth
	@$(MAKE) --no-print-directory access-power
	@signoff run $(ACCESS_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/nozzle_sensor_access_once; \
	    verdict=$$?; $(MAKE) --no-print-directory access-checks || exit 1; exit $$verdict
