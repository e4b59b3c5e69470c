# PROJECT'S OWN CHECKS
# What signoff does not measure: the scan shift through every chain, the four-state reset simulation, the
# Vt shares, the outline, the read-back of the hand-off views and, for the 1.0 GHz revision, the layout that
# it keeps from the base. Each reads files that the flow has built and fails when one is missing.
FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= $(FLOW_BUILD)/checks
FINAL_DB ?= $(FLOW_BUILD)/6_final.odb
SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
FOUR_STATE_NETLIST ?= $(FLOW_BUILD)/orfs/results/asap7/bigfork_ipf/base/1_2_yosys.v
SLVT_BUDGET_PCT ?= 10
FROZEN_BASE_DB ?= $(FLOW_BUILD)/6_final.odb
CHECK_OPENROAD = $(or $(OPENROAD),openroad) -no_init -no_splash -exit

.PHONY: own-checks scan-shift four-state vt-share outline
own-checks: scan-shift scan-shift-fault four-state four-state-fault vt-share vt-share-fault outline outline-fault \
    handoff-check handoff-check-fault

scan-shift:
	@tclsh scripts/scan_shift.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_BUILD)/scan_shift

four-state:
	@tclsh scripts/four_state.tcl $(FOUR_STATE_NETLIST) $(CHECKS_BUILD)/four_state

vt-share:
	@CHECK_DB=$(FINAL_DB) SLVT_BUDGET_PCT=$(SLVT_BUDGET_PCT) $(CHECK_OPENROAD) scripts/vt_share.tcl

outline:
	@CHECK_DB=$(FINAL_DB) $(CHECK_OPENROAD) scripts/outline.tcl

# Registers, macros and the power grid of a revision against the database that it was built from
.PHONY: frozen-layout
frozen-layout:
	@CHECK_DB=$(FINAL_DB) BASE_DB=$(FROZEN_BASE_DB) $(CHECK_OPENROAD) scripts/frozen_layout.tcl

# FAULT CASES
# Each check must fail on its broken input with the symptom named here. A check that stops for any
# other reason, such as a crash, has caught nothing.
EXPECT_FAILURE = log=$(CHECKS_BUILD)/fault/$(1).log; \
	if $(2) > $$log 2>&1; then echo "$(1)-fault: the check passed a broken input"; exit 1; fi; \
	grep "^$(1): FAIL" $$log; \
	grep -q "^$(1): FAIL.*$(3)" $$log || { echo "$(1)-fault: the check did not fail on '$(3)'"; tail -n 5 $$log; exit 1; }; \
	echo "$(1)-fault: the check failed as it should"

.PHONY: scan-shift-fault four-state-fault vt-share-fault outline-fault frozen-layout-fault
# A flop of chain 3 bypassed in the final netlist
scan-shift-fault:
	@mkdir -p $(CHECKS_BUILD)/fault
	@tclsh tests/cases/scan_skipped.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_BUILD)/fault/scan_skipped.v
	@$(call EXPECT_FAILURE,scan-shift,tclsh scripts/scan_shift.tcl $(CHECKS_BUILD)/fault/scan_skipped.v $(SCAN_CHAINS) \
	    $(CHECKS_BUILD)/fault/scan_shift,bits wrong at scan_out)

# l2_req_valid from a register that no reset reaches
four-state-fault:
	@mkdir -p $(CHECKS_BUILD)/fault
	@tclsh tests/cases/four_state_unreset.tcl $(FOUR_STATE_NETLIST) $(CHECKS_BUILD)/fault/four_state_unreset.v
	@$(call EXPECT_FAILURE,four-state,tclsh scripts/four_state.tcl $(CHECKS_BUILD)/fault/four_state_unreset.v \
	    $(CHECKS_BUILD)/fault/four_state,with an unknown control output)

# A third of the logic cells swapped to SLVT
vt-share-fault:
	@mkdir -p $(CHECKS_BUILD)/fault
	@CHECK_DB=$(FINAL_DB) FAULT_DB=$(CHECKS_BUILD)/fault/vt_swapped.odb $(CHECK_OPENROAD) tests/cases/vt_share_swapped.tcl \
	    > $(CHECKS_BUILD)/fault/vt_swapped.log 2>&1 || { tail -n 5 $(CHECKS_BUILD)/fault/vt_swapped.log; exit 1; }
	@$(call EXPECT_FAILURE,vt-share,env CHECK_DB=$(CHECKS_BUILD)/fault/vt_swapped.odb SLVT_BUDGET_PCT=$(SLVT_BUDGET_PCT) \
	    $(CHECK_OPENROAD) scripts/vt_share.tcl,over the specification's limit)

# Die and core drawn square
outline-fault:
	@mkdir -p $(CHECKS_BUILD)/fault
	@CHECK_DB=$(FINAL_DB) FAULT_DB=$(CHECKS_BUILD)/fault/outline_square.odb $(CHECK_OPENROAD) tests/cases/outline_square.tcl \
	    > $(CHECKS_BUILD)/fault/outline_square.log 2>&1 || { tail -n 5 $(CHECKS_BUILD)/fault/outline_square.log; exit 1; }
	@$(call EXPECT_FAILURE,outline,env CHECK_DB=$(CHECKS_BUILD)/fault/outline_square.odb $(CHECK_OPENROAD) scripts/outline.tcl,aspect)

# A register moved by ten sites and a VDD strap cut, judged against the unbroken database
frozen-layout-fault:
	@mkdir -p $(CHECKS_BUILD)/fault
	@CHECK_DB=$(FINAL_DB) FAULT_DB=$(CHECKS_BUILD)/fault/frozen_moved.odb $(CHECK_OPENROAD) tests/cases/frozen_moved.tcl \
	    > $(CHECKS_BUILD)/fault/frozen_moved.log 2>&1 || { tail -n 5 $(CHECKS_BUILD)/fault/frozen_moved.log; exit 1; }
	@$(call EXPECT_FAILURE,frozen-layout,env CHECK_DB=$(CHECKS_BUILD)/fault/frozen_moved.odb BASE_DB=$(FINAL_DB) \
	    $(CHECK_OPENROAD) scripts/frozen_layout.tcl,registers: 1 differ)
	@grep -q "^frozen-layout: FAIL grid: 1 special shapes of the base missing" $(CHECKS_BUILD)/fault/frozen-layout.log || \
	    { echo "frozen-layout-fault: the check did not find the cut strap"; exit 1; }
