# Project checks

CHECKS_DIR := build/checks
BENCH_TOP := nozzle_sensor_tb
BENCH_FILES := tb/nozzle_sensor_tb_pkg.sv tb/nozzle_sensor_tb.sv
BENCH_SCOPE := nozzle_sensor_tb/dut
SYNTH_NETLIST := build/flow/nozzle_sensor.v

# The routed layout once it exists, else the placed one
LAYOUT_DEF ?= $(firstword $(wildcard build/flow/final.def) build/flow/placed.def)
LAYOUT_COPY := $(CHECKS_DIR)/layout/$(notdir $(LAYOUT_DEF))
LAYOUT_NETLIST := $(basename $(LAYOUT_COPY)).v

# Kit models of the cells and memories
MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS = $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v \
    $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(foreach macro,$(MACROS),$(SRAM_VERILOG)/$(macro).v)

.PHONY: power-full power-product power-idle power-runs power-ratio power-check four-state four-state-rtl four-state-synth \
    four-state-layout scan-shift gating-final

# Copy the layout first, so that its netlist and the power reports see the same one while the flow runs on
$(LAYOUT_NETLIST): $(LAYOUT_DEF) scripts/layout_netlist.tcl
	@mkdir -p $(dir $(LAYOUT_COPY))
	@cp $(LAYOUT_DEF) $(LAYOUT_COPY)
	@LAYOUT_DEF=$(LAYOUT_COPY) LAYOUT_NETLIST=$@ $(call place_route,scripts/layout_netlist.tcl,$(basename $@).log) \
	    || { tail -20 $(basename $@).log; exit 1; }
	@grep '^netlist:' $(basename $@).log

# Power ratios
# $(call power_run,RUN) runs a bench run in full on the layout netlist to find its steady window and verdict,
# again to record the activity of that window, and then reports power at both corners from that one activity.
POWER_DIR ?= $(CHECKS_DIR)/power
POWER_SPEFS := $(POWER_DIR)/typ.spef $(POWER_DIR)/slow.spef

# The platform's extraction rules hold one nominal model, so the slow corner takes the extracted wires scaled to
# maximum RC. The factors are the ratio of the kit's maximum to its nominal OpenRCX rules on the routed layout.
SLOW_CAPACITANCE := 1.12
SLOW_RESISTANCE := 1.02

define power_run
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/$(1).figures $(POWER_DIR)/$(1).typ.json $(POWER_DIR)/$(1).slow.json $(POWER_DIR)/$(1).saif
	@printf '%s\n' +incdir+tb $(LAYOUT_NETLIST) $(KIT_MODELS) $(BENCH_FILES) > $(POWER_DIR)/$(1).f
	@plusargs=$$(python3 scripts/power_ratio.py plusargs $(1)) && start=$$(date +%s) && \
	echo "power: $(1), running $$plusargs on $(LAYOUT_NETLIST), log in $(POWER_DIR)/$(1).log" && \
	{ $(call simulate_four_state,$(POWER_DIR)/$(1).f,$(BENCH_TOP),1,$$plusargs) > $(POWER_DIR)/$(1).log 2>&1 || true; } && \
	grep -E '^(FIGURE|BENCH)' $(POWER_DIR)/$(1).log; \
	echo "power: $(1), bench run took $$(( $$(date +%s) - start )) s" && \
	window=$$(python3 scripts/power_ratio.py window $(1) $(POWER_DIR)/$(1).log) && start=$$(date +%s) && \
	echo "power: $(1), recording activity from $${window% *} to $${window#* } ps" && \
	{ $(call simulate_window,$(POWER_DIR)/$(1).f,$(BENCH_TOP),1,$$plusargs,$(subst /,.,$(BENCH_SCOPE)),$${window% *},$${window#* },$(POWER_DIR)/$(1).saif) \
	    > $(POWER_DIR)/$(1).activity.log 2>&1 || { tail -20 $(POWER_DIR)/$(1).activity.log; echo "power: $(1), no activity"; exit 1; }; } && \
	echo "power: $(1), activity recorded in $$(( $$(date +%s) - start )) s"
	@echo "power: $(1), reporting power, log in $(POWER_DIR)/$(1).power.log"
	@start=$$(date +%s); \
	POWER_RUN=$(1) POWER_DIR=$(POWER_DIR) POWER_SAIF=$(POWER_DIR)/$(1).saif POWER_SCOPE=$(BENCH_SCOPE) LAYOUT_DEF=$(LAYOUT_COPY) \
	    $(call place_route,flow/power.tcl,$(POWER_DIR)/$(1).power.log) || { tail -20 $(POWER_DIR)/$(1).power.log; exit 1; }; \
	grep '^power:' $(POWER_DIR)/$(1).power.log; \
	echo "power: $(1), reported in $$(( $$(date +%s) - start )) s"
endef

# Extract the wires once for every run
$(POWER_DIR)/typ.spef: $(LAYOUT_NETLIST) flow/power_parasitics.tcl
	@mkdir -p $(POWER_DIR)
	@echo "power: extracting $(LAYOUT_COPY), log in $(POWER_DIR)/parasitics.log"
	@LAYOUT_DEF=$(LAYOUT_COPY) POWER_SPEF=$@.part $(call place_route,flow/power_parasitics.tcl,$(POWER_DIR)/parasitics.log) \
	    || { tail -20 $(POWER_DIR)/parasitics.log; exit 1; }
	@mv $@.part $@
	@grep '^power:' $(POWER_DIR)/parasitics.log

$(POWER_DIR)/slow.spef: $(POWER_DIR)/typ.spef scripts/scale_spef.py
	@python3 scripts/scale_spef.py $< $@.part --capacitance $(SLOW_CAPACITANCE) --resistance $(SLOW_RESISTANCE)
	@mv $@.part $@

power-full: $(LAYOUT_NETLIST) $(POWER_SPEFS)
	$(call power_run,workload)

power-product: $(LAYOUT_NETLIST) $(POWER_SPEFS)
	$(call power_run,product)

power-idle: $(LAYOUT_NETLIST) $(POWER_SPEFS)
	$(call power_run,idle)

# Judge the reports that the runs left, and write the table
POWER_TABLE = python3 scripts/power_ratio.py check $(POWER_DIR) $(POWER_DIR)/power.rpt

power-ratio:
	$(POWER_TABLE)

# Run one simulation at a time
.NOTPARALLEL: power-runs
power-runs: power-full power-product power-idle

power-check: power-runs
	$(POWER_TABLE)

# Four-state reset test
# $(call four_state_run,NAME,DESIGN_FILES)
FOUR_STATE_DIR ?= $(CHECKS_DIR)/four_state
FOUR_STATE_RTL ?= $(RTL_FILES)

define four_state_run
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(2) $(KIT_MODELS) tests/four_state_tb.sv > $(FOUR_STATE_DIR)/$(1).f
	@echo "four-state: $(1), log in $(FOUR_STATE_DIR)/$(1).log"
	@$(call simulate_four_state,$(FOUR_STATE_DIR)/$(1).f,four_state_tb,1,) > $(FOUR_STATE_DIR)/$(1).log 2>&1; \
	status=$$?; grep 'four-state:' $(FOUR_STATE_DIR)/$(1).log; \
	if [ $$status -ne 0 ] || ! grep -q 'four-state: PASS' $(FOUR_STATE_DIR)/$(1).log; then \
	    grep -m 10 -i 'error' $(FOUR_STATE_DIR)/$(1).log; echo "four-state: $(1) failed"; exit 1; fi
endef

four-state: four-state-rtl four-state-synth

four-state-rtl:
	$(call four_state_run,rtl,$(FOUR_STATE_RTL))

four-state-synth: $(SYNTH_NETLIST)
	$(call four_state_run,synth,$(SYNTH_NETLIST))

four-state-layout: $(LAYOUT_NETLIST)
	$(call four_state_run,layout,$(LAYOUT_NETLIST))

# Scan shift through every chain
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(LAYOUT_NETLIST)

scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@printf '%s\n' $(SCAN_NETLIST) $(KIT_MODELS) tests/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@flops=$$(grep -cE '^\s*sg13g2_sdf\w*\s' $(SCAN_NETLIST)); \
	echo "scan-shift: $$flops scan flops in $(SCAN_NETLIST), log in $(SCAN_DIR)/shift.log"; \
	$(call simulate_four_state,$(SCAN_DIR)/files.f,scan_shift_tb,1,+scan_flops=$$flops) > $(SCAN_DIR)/shift.log 2>&1; \
	status=$$?; grep 'scan-shift:' $(SCAN_DIR)/shift.log; \
	if [ $$status -ne 0 ] || ! grep -q 'scan-shift: PASS' $(SCAN_DIR)/shift.log; then \
	    grep -m 10 -i 'error' $(SCAN_DIR)/shift.log; echo "scan-shift: failed"; exit 1; fi

# Clock-gated share of the layout netlist
gating-final: $(LAYOUT_NETLIST)
	python3 scripts/gating_share.py $(LAYOUT_NETLIST)
