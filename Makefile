SHELL := /bin/bash
CONFIG := signoff/bigfork_ipf.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk

# FUNCTION
# The bench, coverage and mutants need only the sources.
.PHONY: bench mutants
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants

# EARLY SIGN-OFF
# Constraints and taps of the placed design in every mode and corner.
.PHONY: early
early: place
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_4_placed.odb

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: mutants flow-check check-floorplan check-floorplan-fault early

.PHONY: clean
clean:
	rm -rf build/*
