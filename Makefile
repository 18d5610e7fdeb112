# Nozzle health sensor

SIGNOFF_CONFIG := signoff/nozzle_sensor.toml
SIGNOFF_CORES ?= 7

include flow/flow.mk
-include flow/checks.mk
-include flow/views.mk
include eco/baseline_hold/eco.mk
include grades/140mhz/grade.mk
include respin/respin.mk
include eco/faults_only/eco.mk
include eco/access_once/eco.mk

.PHONY: test model-test sim bench-signoff early signoff clean

# Continuous integration: model, bench, flow through routing, early sign-off, the ECO of release 1.1, the
# layout of the 140 MHz grade, the respin of release 2.0 and the changes of releases 2.1 and 2.2 on it. The parts
# run three at a time, so that the benches' builds overlap the layouts.
.PHONY: test-parts
test:
	$(MAKE) -j 3 --output-sync=target test-parts

test-parts: model-test bench-signoff flow-ci check-floorplan early equivalence eco-ci grade-ci respin-ci faults-ci access-ci

model-test:
	python3 model/test_model.py

# Every bench run on the RTL in the simulator
RTL_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(p.split()[0].replace("+test=", "") for p in json.load(open("design.json"))["bench"]["plusargs"]))')

sim:
	@mkdir -p build/sim
	@printf '%s\n' +incdir+tb $(RTL_LIST) $(KIT_MODELS) $(BENCH_FILES) > build/sim/bench.f
	@for run in $(BENCH_RUNS); do \
	    echo "sim: +test=$$run, log in build/sim/$$run.log"; \
	    $(call simulate_four_state,build/sim/bench.f,$(BENCH_TOP),1,+test=$$run) > build/sim/$$run.log 2>&1; \
	    tail -1 build/sim/$$run.log | grep -q '^BENCH PASS' || { tail -5 build/sim/$$run.log; echo "sim: $$run failed"; exit 1; }; \
	done; echo "sim: PASS, every run"

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/bench

early: placed-def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early build/flow/placed.def --out build/signoff/early

# Full sign-off of the six configurations from a clean checkout, with the own checks
# SIGNOFF_FLAGS=--release applies the release bars, and --record renews runs/signoff.csv.
# Every layout is built first, and two sign-off runs then go side by side, each with its own cores. Three side by
# side took more than the machine's 47 GB of memory, and one of them was stopped. A configuration that fails
# leaves the others running, and make fails at the end.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 2
signoff: final-def gds views
	$(MAKE) eco-views
	$(MAKE) grade-views
	$(MAKE) respin-views
	$(MAKE) faults-views
	$(MAKE) access-views ACCESS_BASE=
	$(MAKE) -k -j $(SIGNOFF_JOBS) --output-sync=line signoff-2.2 signoff-2.1 signoff-2.0 signoff-1.2 signoff-1.1 signoff-1.0

# The power runs and the flow check come first, because faults of sign-off judge those checks on their reports.
.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-2.0 signoff-2.1 signoff-2.2
signoff-1.0:
	$(MAKE) power-runs flow-ci
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) power-ratio four-state four-state-layout scan-shift gating-final check-floorplan equivalence

signoff-1.1:
	$(MAKE) eco-signoff

signoff-1.2:
	$(MAKE) grade-signoff

signoff-2.0:
	$(MAKE) respin-signoff

signoff-2.1:
	$(MAKE) faults-signoff FAULTS_BASE=

signoff-2.2:
	$(MAKE) access-signoff FAULTS_BASE= ACCESS_BASE=

clean:
	rm -rf build/flow build/signoff build/checks

# Supply feed points of the drop analysis, from the routed DEF
.PHONY: supply-feeds
supply-feeds: final-def
	python3 scripts/supply_feeds.py build/flow/final.def signoff/supply_feeds.toml
