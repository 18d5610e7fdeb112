# Nozzle health sensor

SIGNOFF_CONFIG := signoff/nozzle_sensor.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk
-include flow/checks.mk

.PHONY: test model-test sim bench-signoff early signoff clean

# Continuous integration: model, bench, flow through routing, early sign-off
test: model-test bench-signoff flow-ci check-floorplan early equivalence

model-test:
	python3 model/test_model.py

sim:
	$(MAKE) -f tools/tools.mk simulate-bench

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/bench

early: placed-def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early build/flow/placed.def --out build/signoff/early

# Full sign-off from a clean checkout
signoff: final-def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/flow build/signoff build/checks

# Supply feed points of the drop analysis, from the routed DEF
.PHONY: supply-feeds
supply-feeds: final-def
	python3 scripts/supply_feeds.py build/flow/final.def signoff/supply_feeds.toml
