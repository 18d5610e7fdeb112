# Partition views for the top

VIEWS_DIR := build/views
VIEWS_MODES := func shift
VIEWS_CORNERS := slow fast
VIEWS_CORNER_NAMES := slow_1p08V_125C fast_1p32V_m40C
VIEWS_LIBERTY := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNER_NAMES),$(VIEWS_DIR)/nozzle_sensor_$(mode)_$(corner).lib))
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/nozzle_sensor_$(mode).sdc)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/nozzle_sensor_$(corner).spef)
VIEWS_FILES := $(VIEWS_DIR)/nozzle_sensor.lef $(VIEWS_LIBERTY) $(VIEWS_DIR)/nozzle_sensor.v $(VIEWS_DIR)/nozzle_sensor.gds \
    $(VIEWS_SPEF) $(VIEWS_SDC)
VIEWS_INPUTS := $(FLOW_DIR)/final.stamp $(FLOW_DIR)/gds.stamp flow/settings.tcl flow/views_layout.tcl flow/views.tcl \
    scripts/stamp_view.py $(SDC_FILES) $(wildcard constraints/views_*.sdc)
VIEWS_COMMAND := $(call place_route,flow/views.tcl,LOG)

.PHONY: views update-views

# Outside scan mode the scan outputs are gated low, so the functional view has no arc on them
VIEWS_TIED := func=scan_out*

# The views are cut from the final layout as the flow left it, so that they never start a layout run.
# Each mode and corner is timed in a session of its own, and the stamp holds a hash of every input, as in the flow.
views:
	@test -f $(FLOW_DIR)/final.stamp -a -f $(FLOW_DIR)/gds.stamp || { echo "views: no final layout, run make final-def gds first"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@hash=$$( { echo '$(VIEWS_COMMAND)'; cat $(VIEWS_INPUTS); } | sha256sum | cut -c1-64 ); \
	if [ -f $(VIEWS_DIR)/views.stamp ] && [ "$$(cat $(VIEWS_DIR)/views.stamp)" = "$$hash" ] && ls $(VIEWS_FILES) > /dev/null 2>&1; then \
	    echo "views: inputs unchanged, kept"; \
	else \
	    rm -f $(VIEWS_DIR)/views.stamp $(VIEWS_FILES); \
	    start=$$(date +%s); \
	    echo "views: abstract and parasitics, log in $(VIEWS_DIR)/layout.log"; \
	    if ! $(call place_route,flow/views_layout.tcl,$(VIEWS_DIR)/layout.log); then \
	        tail -20 $(VIEWS_DIR)/layout.log; \
	        echo "views: failed"; \
	        exit 1; \
	    fi; \
	    grep '^views:' $(VIEWS_DIR)/layout.log; \
	    for corner in $(VIEWS_CORNERS); do \
	        for mode in $(VIEWS_MODES); do \
	            echo "views: $$mode mode, $$corner corner, log in $(VIEWS_DIR)/$${mode}_$$corner.log"; \
	            if ! VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(call place_route,flow/views.tcl,$(VIEWS_DIR)/$${mode}_$$corner.log); then \
	                tail -20 $(VIEWS_DIR)/$${mode}_$$corner.log; \
	                echo "views: failed"; \
	                exit 1; \
	            fi; \
	            grep '^views:' $(VIEWS_DIR)/$${mode}_$$corner.log; \
	        done; \
	    done; \
	    python3 scripts/stamp_view.py $(VIEWS_DIR)/nozzle_sensor.lef $(VIEWS_LIBERTY) $(VIEWS_SDC) || exit 1; \
	    cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/nozzle_sensor.v; \
	    cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/nozzle_sensor.gds; \
	    echo "$$hash" > $(VIEWS_DIR)/views.stamp; \
	    echo "$$(( $$(date +%s) - start ))" > $(VIEWS_DIR)/views.seconds; \
	    echo "views: done in $$(( $$(date +%s) - start )) s"; \
	fi
	python3 scripts/check_views.py $(VIEWS_DIR) --def $(FLOW_DIR)/final.def --modes $(VIEWS_MODES) \
	    --corners $(VIEWS_CORNER_NAMES) --tied $(foreach entry,$(VIEWS_TIED),'$(entry)') --files $(VIEWS_FILES)

# Copy the abstract and the timing views to views/, which is committed
update-views: views
	@mkdir -p views
	cp $(VIEWS_DIR)/nozzle_sensor.lef $(VIEWS_LIBERTY) views/
