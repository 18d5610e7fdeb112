# Tool commands

# Synthesis: $(call synthesize,OUT_DIR,RTL_FILES,LOG), with the constraints that SYNTH_SDC names
SYNTHESIS_TOOL := gatesyn 0.19.0
synthesize = SYNTH_SDC=$(SYNTH_SDC) gatesyn tools/synth.tcl $(1) $(2) > $(3) 2>&1

# Place and route: $(call place_route,SCRIPT,LOG), with a speed grade's settings where GRADE_SETTINGS names them
PLACE_ROUTE_TOOL := laypnr 0.25.0
place_route = LAYOUT_HOOKS=tools/layout_hooks.tcl $(if $(GRADE_SETTINGS),GRADE_SETTINGS=$(GRADE_SETTINGS)) laypnr -no_init -no_splash -threads 4 -exit $(1) > $(2) 2>&1

# Simulation: $(call simulate,FILE_LIST,TOP,SEED)
SIMULATION_TOOL := poppy 2026-12-14
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# Equivalence: $(call check_equivalence,JOB)
EQUIVALENCE_TOOL := eqcheck 0.14.0
check_equivalence = eqcheck --config $(1)

# Equivalence of a layout netlist with the RTL: $(call prove_equivalence,WORK_DIR,NETLIST,STAGES_DIR,RTL_FILES,LOG)
prove_equivalence = sh tools/equivalence.sh $(1) $(2) $(3) $(4) > $(5) 2>&1

# Four-state simulation from X, with the kit's models and no timing: $(call simulate_four_state,FILE_LIST,TOP,SEED,PLUSARGS)
simulate_four_state = poppy sim -f $(1) --top $(2) --seed $(3) --threads 4 --timescale 1ns/1ps -DFUNCTIONAL -nospecify $(4)

# Activity of a window, the run stopped at its end: $(call simulate_window,FILE_LIST,TOP,SEED,PLUSARGS,SCOPE,FROM_PS,TO_PS,SAIF)
simulate_window = { $(call simulate_four_state,$(1),$(2),$(3),$(4)) --activity $(8) --activity-scope $(5) \
    --activity-from $(6) -timeout $(7) --status $(8).status --status-ended; grep -q '^timeout' $(8).status; }
