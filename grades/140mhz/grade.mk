# Release 1.2: the 140 MHz grade of release 1.1, laid out afresh in release 1.0's outline and pins

GRADE_DIR := build/140mhz
GRADE_SOURCE := $(GRADE_DIR)/src
GRADE_PERIOD := 7.1428
GRADE_SDC := constraints/nozzle_sensor_140mhz_func.sdc
GRADE_CONFIG := signoff/nozzle_sensor_140mhz.toml
# Release 1.1's patch first, then any timing patch of the grade
GRADE_PATCHES := eco/baseline_hold/baseline_hold.patch $(sort $(wildcard grades/140mhz/*.patch))
GRADE_MAKE := $(MAKE) --no-print-directory -C $(GRADE_SOURCE) GRADE_SETTINGS=flow/settings_140mhz.tcl SYNTH_SDC=$(GRADE_SDC)
GRADE_FLOW := $(GRADE_SOURCE)/build/flow

.PHONY: grade-source grade-layout grade-flow-ci grade-early grade-floorplan grade-equivalence grade-macro-clock \
    grade-views grade-update-views grade-power grade-checks grade-ci grade-signoff grade-picture

# Copy the project and apply the patches
# The copy is laid again from the checkout on every call, and its own build folder is kept, so its stages rerun
# only when their inputs' content changes.
grade-source:
	@mkdir -p $(GRADE_SOURCE)
	@rsync -a --checksum --exclude /build --exclude /.git --exclude /.ci . $(GRADE_SOURCE)/
	@for patch in $(GRADE_PATCHES); do \
	    (cd $(GRADE_SOURCE) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$$patch) \
	        || { echo "grade-source: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/grade_design.py $(GRADE_SOURCE)/design.json --period $(GRADE_PERIOD) --sdc $(GRADE_SDC)
	@python3 scripts/relocate_design.py $(GRADE_SOURCE)/design.json $(GRADE_SOURCE) $(GRADE_DIR)/design.json
	@echo "grade-source: $(GRADE_PATCHES) applied to a copy in $(GRADE_SOURCE), design in $(GRADE_DIR)/design.json"

# Layout from synthesis to the merged GDS, in the copy's build folder
grade-layout: grade-source
	@$(GRADE_MAKE) final-def gds

# Synthesis through detailed routing, held to the checks of continuous integration
grade-flow-ci: grade-source
	@$(GRADE_MAKE) flow-ci

grade-early: grade-source
	@$(GRADE_MAKE) placed-def
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --early $(GRADE_FLOW)/placed.def --out build/signoff/grade_early

grade-floorplan: grade-source
	@$(GRADE_MAKE) route
	python3 scripts/check_floorplan.py $(GRADE_FLOW)/placed.def --routed $(GRADE_FLOW)/routed.def

grade-equivalence: grade-source
	@$(GRADE_MAKE) equivalence

grade-macro-clock: grade-source
	@$(GRADE_MAKE) macro-clock

# Views of the grade, whose abstract must equal release 1.0's
grade-views: grade-layout
	@$(GRADE_MAKE) views
	python3 scripts/check_views.py $(GRADE_SOURCE)/build/views --def $(GRADE_FLOW)/final.def --modes $(VIEWS_MODES) \
	    --corners $(VIEWS_CORNER_NAMES) --tied $(foreach entry,$(VIEWS_TIED),'$(entry)') --same-lef views/nozzle_sensor.lef

grade-update-views: grade-views
	@mkdir -p views/140mhz
	cp $(GRADE_SOURCE)/build/views/nozzle_sensor.lef $(GRADE_SOURCE)/build/views/nozzle_sensor_*.lib views/140mhz/

# Power at 140 MHz, with the bench's activity at that clock
grade-power: grade-layout
	@$(GRADE_MAKE) power-check

grade-picture: grade-layout
	@$(GRADE_MAKE) layout-picture
	cp $(GRADE_SOURCE)/runs/layout.png runs/layout-140mhz.png

# Own checks of the grade on its routed database
grade-checks: grade-layout
	@$(GRADE_MAKE) model-test four-state four-state-layout scan-shift gating-final macro-clock equivalence
	python3 scripts/check_floorplan.py $(GRADE_FLOW)/placed.def --routed $(GRADE_FLOW)/routed.def

# Continuous integration of the grade: the flow through routing, its early sign-off, floorplan and proof
# The steps run one after another, since each calls make in the same copy.
grade-ci: grade-source
	@$(GRADE_MAKE) flow-ci
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) --early $(GRADE_FLOW)/placed.def --out build/signoff/grade_early
	python3 scripts/check_floorplan.py $(GRADE_FLOW)/placed.def --routed $(GRADE_FLOW)/routed.def
	@$(GRADE_MAKE) equivalence

# Sign-off of the grade
grade-signoff: grade-views
	@$(MAKE) --no-print-directory grade-power
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/nozzle_sensor_140mhz
	@$(MAKE) --no-print-directory grade-checks
