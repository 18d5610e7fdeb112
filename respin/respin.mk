# Release 2.0: release 1.1's function laid out afresh at 128 MHz with a pool of spare cells, in release 1.0's
# outline and pins

RESPIN_DIR := build/respin
RESPIN_SOURCE := $(RESPIN_DIR)/src
RESPIN_SETTINGS := flow/settings_respin.tcl
RESPIN_CONFIG := signoff/nozzle_sensor_respin.toml
RESPIN_PATCHES := eco/baseline_hold/baseline_hold.patch
RESPIN_MAKE := $(MAKE) --no-print-directory -C $(RESPIN_SOURCE) GRADE_SETTINGS=$(RESPIN_SETTINGS)
RESPIN_FLOW := $(RESPIN_SOURCE)/build/flow

.PHONY: respin-source respin-layout respin-flow-ci respin-early respin-floorplan respin-equivalence respin-timing \
    respin-spares respin-base-layers \
    respin-views respin-update-views respin-power respin-picture respin-checks respin-ci respin-signoff

# Copy the project and apply release 1.1's patch
# The copy is laid again from the checkout on every call, and its own build folder is kept, so its stages rerun
# only when their inputs' content changes.
respin-source:
	@mkdir -p $(RESPIN_SOURCE)
	@rsync -a --checksum --exclude /build --exclude /.git --exclude /.ci . $(RESPIN_SOURCE)/
	@for patch in $(RESPIN_PATCHES); do \
	    (cd $(RESPIN_SOURCE) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$patch) \
	        || { echo "respin-source: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/relocate_design.py $(RESPIN_SOURCE)/design.json $(RESPIN_SOURCE) $(RESPIN_DIR)/design.json
	@echo "respin-source: $(RESPIN_PATCHES) applied to a copy in $(RESPIN_SOURCE), design in $(RESPIN_DIR)/design.json"

# Layout from synthesis to the merged GDS, in the copy's build folder
respin-layout: respin-source
	@$(RESPIN_MAKE) final-def gds

respin-flow-ci: respin-source
	@$(RESPIN_MAKE) flow-ci

respin-early: respin-source
	@$(RESPIN_MAKE) placed-def
	signoff run $(RESPIN_CONFIG) -j $(SIGNOFF_CORES) --early $(RESPIN_FLOW)/placed.def --out build/signoff/respin_early

respin-floorplan: respin-source
	@$(RESPIN_MAKE) route
	python3 scripts/check_floorplan.py $(RESPIN_FLOW)/placed.def --routed $(RESPIN_FLOW)/routed.def

respin-equivalence: respin-source
	@$(RESPIN_MAKE) equivalence

# Timing of the final layout at both corners, with the clock tables
respin-timing: respin-source
	@$(RESPIN_MAKE) timing

# Hold the routed pool of spare cells to the plan
RESPIN_SPARE_DEF ?= $(RESPIN_FLOW)/final.def
RESPIN_NEAR := 'u_register_file/baseline_hold*' 'u_register_file/hold_gate/gate' 'u_classifier/decide_healthy*'
RESPIN_NEAR += 'u_result_queue/offered?0?*'

respin-spares: respin-source
	@$(RESPIN_MAKE) final-def
	python3 scripts/check_spares.py $(RESPIN_SPARE_DEF) --settings $(RESPIN_SETTINGS) --report $(RESPIN_DIR)/spares.rpt \
	    --near $(RESPIN_NEAR)

# Base layers of a later metal-only change against release 2.0: make respin-base-layers CHANGED_GDS=FILE
CHANGED_GDS ?=
respin-base-layers: respin-layout
	@test -n "$(CHANGED_GDS)" || { echo "respin-base-layers: name the changed layout's GDS in CHANGED_GDS"; exit 1; }
	python3 scripts/compare_base_layers.py $(RESPIN_FLOW)/final.gds $(CHANGED_GDS)

# Views of the respin, whose abstract must equal release 1.0's
respin-views: respin-layout
	@$(RESPIN_MAKE) views
	python3 scripts/check_views.py $(RESPIN_SOURCE)/build/views --def $(RESPIN_FLOW)/final.def --modes $(VIEWS_MODES) \
	    --corners $(VIEWS_CORNER_NAMES) --tied $(foreach entry,$(VIEWS_TIED),'$(entry)') --same-lef views/nozzle_sensor.lef

respin-update-views: respin-views
	@mkdir -p views/2.0
	cp $(RESPIN_SOURCE)/build/views/nozzle_sensor.lef $(RESPIN_SOURCE)/build/views/nozzle_sensor_*.lib views/2.0/

# Power with the patched bench's activity
respin-power: respin-layout
	@$(RESPIN_MAKE) power-check

respin-picture: respin-layout
	@$(RESPIN_MAKE) layout-picture
	cp $(RESPIN_SOURCE)/runs/layout.png runs/layout-2.0.png

# Own checks of the respin on its routed database
respin-checks: respin-layout
	@$(RESPIN_MAKE) model-test four-state four-state-layout scan-shift gating-final equivalence
	python3 scripts/check_floorplan.py $(RESPIN_FLOW)/placed.def --routed $(RESPIN_FLOW)/routed.def
	python3 scripts/check_spares.py $(RESPIN_FLOW)/final.def --settings $(RESPIN_SETTINGS) --report $(RESPIN_DIR)/spares.rpt \
	    --near $(RESPIN_NEAR)

# Continuous integration of the respin: the flow through routing, its early sign-off, floorplan, spare pool and proof
# The steps run one after another, since each calls make in the same copy.
respin-ci: respin-source
	@$(RESPIN_MAKE) flow-ci
	signoff run $(RESPIN_CONFIG) -j $(SIGNOFF_CORES) --early $(RESPIN_FLOW)/placed.def --out build/signoff/respin_early
	python3 scripts/check_floorplan.py $(RESPIN_FLOW)/placed.def --routed $(RESPIN_FLOW)/routed.def
	python3 scripts/check_spares.py $(RESPIN_FLOW)/routed.def --settings $(RESPIN_SETTINGS) --report $(RESPIN_DIR)/spares_routed.rpt
	@$(RESPIN_MAKE) equivalence

# Sign-off of the respin
# The own checks run whatever the verdict, and the target then fails with the command.
respin-signoff: respin-views
	@$(MAKE) --no-print-directory respin-power
	@signoff run $(RESPIN_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/nozzle_sensor_respin; \
	    verdict=$$?; $(MAKE) --no-print-directory respin-checks || exit 1; exit $$verdict
