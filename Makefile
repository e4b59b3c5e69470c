SHELL := /bin/bash
CONFIG := signoff/bigfork_ipf.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include eco/eco.mk
include eco/page.mk

# FUNCTION
# The bench, coverage and mutants need only the sources.
FUNCTION_CORES ?= $(NUM_CORES)

.PHONY: bench function
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) --out $(SIGNOFF_OUT)/function

# Runs that the released bench does not have, carried as a change to a copy of tb/ and run on a copy of
# BENCH_RTL
BENCH_RTL ?= rtl

.PHONY: bench-changes
bench-changes:
	scripts/bench_changes.sh $(BENCH_RTL) build/bench_changes train_free_cycle useful_macros

# EARLY SIGN-OFF
# Constraints and taps of the placed design in every mode and corner.
.PHONY: early
early: place
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_4_placed.odb -j $(NUM_CORES)

# The revisions' constraints at their own periods, on the base's placed database
.PHONY: early-1g0 early-1g067
early-1g0: place
	signoff run $(CONFIG_1G0) --early $(FLOW_BUILD)/3_4_placed.odb -D base=$(FLOW_BUILD) -j 2

early-1g067: place
	signoff run $(CONFIG_1G067) --early $(FLOW_BUILD)/3_4_placed.odb -D base=$(FLOW_BUILD) -j 2

# The page revision's constraints on its own synthesized netlist, since its logic is not the base's
.PHONY: early-page
early-page: page-synth
	signoff run $(CONFIG_PAGE) --early $(PAGE_SYNTH_NETLIST) -j 2

# CONTINUOUS INTEGRATION
# The function checks need only the sources, so they run beside the flow on CI_FUNCTION_CORES cores and the
# flow takes the rest. Global placement, the longest step, keeps little more than one core busy. Each target's
# output is printed whole when it ends, and make keeps going after a failure so that both parts report. The
# page revision's patched sources get their bench and, on their own synthesis, the early sign-off.
CI_FUNCTION_CORES ?= 3
CI_JOBS ?= 5

.PHONY: ci ci-parts
ci:
	@$(MAKE) --no-print-directory --jobs=$(CI_JOBS) --output-sync=target --keep-going ci-parts \
	    NUM_CORES=$$(( $(NUM_CORES) - $(CI_FUNCTION_CORES) )) FUNCTION_CORES=$(CI_FUNCTION_CORES)

ci-parts: function bench-changes flow-check check-floorplan check-floorplan-fault early early-1g0 early-1g067 page-bench early-page

# SIGN-OFF
# Every stage from synthesis to GDS reruns where its inputs changed, so from a clean checkout this rebuilds
# everything, both revisions' ECO rounds included. The command judges both modes at every corner; the
# project's own checks follow, and both run to the end so that every miss is seen. SIGNOFF_RECORD=1 writes
# the run's figures to runs/signoff.csv, and SIGNOFF_RELEASE=1 judges every level by the release bars.
SIGNOFF_RECORD ?= 0
SIGNOFF_RELEASE ?= 0
# The levels' sign-off runs take turns through a lock, while the rounds and own checks still run side by
# side: three sign-offs at four jobs each ran the machine's 47 GB out of memory in run p13, and the kernel
# killed a routing-rules session of one of them. One sign-off at a time takes eight jobs.
SIGNOFF_JOBS ?= 8
SIGNOFF_SERIAL = mkdir -p $(SIGNOFF_OUT) && flock $(SIGNOFF_OUT)/.serial
SIGNOFF_FLAGS = $(if $(filter 1,$(SIGNOFF_RECORD)),--record) $(if $(filter 1,$(SIGNOFF_RELEASE)),--release)

.PHONY: signoff signoff-base
signoff-base: backend handoff routed-picture
	$(SIGNOFF_SERIAL) signoff run $(CONFIG) -D flow=$(FLOW_BUILD) --out $(SIGNOFF_OUT)/bigfork_ipf -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	status=$$?; \
	$(MAKE) -k own-checks; own=$$?; \
	mkdir -p $(SIGNOFF_OUT); echo "signoff exit $$status, own checks exit $$own" | tee $(SIGNOFF_OUT)/bigfork_ipf.exit; \
	test $$status -eq 0 -a $$own -eq 0

# The four levels are made in one make run with -k, so that a miss in the base's sign-off does not stop the
# revisions, while a base that could not be built is not built again for them. Four jobs let the base's
# sign-off and hand-off run beside the revisions' rounds once the base's final database exists. The page
# revision's round and route wait for the two threshold revisions' rounds (PAGE_AFTER), since its route
# needs about 37 GB and takes turns with the sign-offs alone. A level without an exit file did not reach
# its sign-off, and -k still makes the whole run fail.
LEVELS := bigfork_ipf bigfork_ipf_1g0 bigfork_ipf_1g067 bigfork_ipf_page

signoff:
	@rm -f $(foreach level,$(LEVELS),$(SIGNOFF_OUT)/$(level).exit)
	@$(MAKE) -k -j4 signoff-base signoff-1g0 signoff-1g067 signoff-page PAGE_AFTER="eco-1g0 eco-1g067"; status=$$?; \
	for level in $(LEVELS); do \
	    echo "make signoff: $$level, $$(cat $(SIGNOFF_OUT)/$$level.exit 2>/dev/null || echo 'no sign-off, not built')"; \
	done; \
	exit $$status

.PHONY: clean
clean:
	rm -rf build/*
