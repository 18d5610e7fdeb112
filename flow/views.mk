# Partition views for the top

VIEWS_DIR := build/views
VIEWS_CORNERS := slow fast
VIEWS_LIBERTY := $(VIEWS_DIR)/nozzle_sensor_slow_1p08V_125C.lib $(VIEWS_DIR)/nozzle_sensor_fast_1p32V_m40C.lib
VIEWS_FILES := $(VIEWS_DIR)/nozzle_sensor.lef $(VIEWS_LIBERTY) $(VIEWS_DIR)/nozzle_sensor.v $(VIEWS_DIR)/nozzle_sensor.gds \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/nozzle_sensor_$(corner).spef) \
    $(VIEWS_DIR)/nozzle_sensor_func.sdc $(VIEWS_DIR)/nozzle_sensor_shift.sdc
VIEWS_INPUTS := $(FLOW_DIR)/final.stamp $(FLOW_DIR)/gds.stamp flow/settings.tcl flow/views.tcl $(SDC_FILES) constraints/views_func.sdc
VIEWS_COMMAND := $(call place_route,flow/views.tcl,LOG)

.PHONY: views

# The views are cut from the final layout as the flow left it, so that they never start a layout run.
# Each corner is written in a session of its own, and the stamp holds a hash of every input, as in the flow.
views:
	@test -f $(FLOW_DIR)/final.stamp -a -f $(FLOW_DIR)/gds.stamp || { echo "views: no final layout, run make final-def gds first"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@hash=$$( { echo '$(VIEWS_COMMAND)'; cat $(VIEWS_INPUTS); } | sha256sum | cut -c1-64 ); \
	if [ -f $(VIEWS_DIR)/views.stamp ] && [ "$$(cat $(VIEWS_DIR)/views.stamp)" = "$$hash" ] && ls $(VIEWS_FILES) > /dev/null 2>&1; then \
	    echo "views: inputs unchanged, kept"; \
	else \
	    rm -f $(VIEWS_DIR)/views.stamp; \
	    start=$$(date +%s); \
	    for corner in $(VIEWS_CORNERS); do \
	        echo "views: $$corner corner, log in $(VIEWS_DIR)/$$corner.log"; \
	        if ! VIEWS_CORNER=$$corner $(call place_route,flow/views.tcl,$(VIEWS_DIR)/$$corner.log); then \
	            tail -20 $(VIEWS_DIR)/$$corner.log; \
	            echo "views: failed"; \
	            exit 1; \
	        fi; \
	        grep '^views:' $(VIEWS_DIR)/$$corner.log; \
	    done; \
	    cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/nozzle_sensor.v; \
	    cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/nozzle_sensor.gds; \
	    echo "$$hash" > $(VIEWS_DIR)/views.stamp; \
	    echo "$$(( $$(date +%s) - start ))" > $(VIEWS_DIR)/views.seconds; \
	    echo "views: done in $$(( $$(date +%s) - start )) s"; \
	fi
	python3 scripts/check_views.py $(VIEWS_DIR) --liberty $(VIEWS_LIBERTY) --files $(VIEWS_FILES)
