# HAND-OFF VIEWS
# The abstract and netlist come from one session, each corner's SPEF and Liberty model from a session of its
# own, and each mode's constraints from a session with every corner loaded. With HANDOFF_AS_BUILT=1 the final
# databases are taken as they stand and nothing before them is rebuilt.
HANDOFF_AS_BUILT ?= 0
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_INPUTS = flow/handoff.tcl $(FLOW_COMMON) constraints/bigfork_ipf_shift.sdc

# $(1) build folder, $(2) name of the revision's views, $(3) core clock period in ps (empty for the SDC's own)
HANDOFF_OPENROAD = env FLOW_BUILD=$(1) HANDOFF_NAME=$(2) $(if $(3),CORE_PERIOD_PS=$(3)) HANDOFF_VIEW=$(4) \
	$(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) flow/handoff.tcl

define HANDOFF_VIEWS
	@FLOW_BUILD=$(1) $(STAGE) handoff_abstract $(1)/handoff/$(2).lef "$(1)/6_final.odb $(HANDOFF_INPUTS)" "$(2)" \
	    $(call HANDOFF_OPENROAD,$(1),$(2),$(3),abstract)
	@grep "^abstract:" $(1)/logs/handoff_abstract.log
	@for corner in $(HANDOFF_CORNERS); do \
	    FLOW_BUILD=$(1) $(STAGE) handoff_$$corner $(1)/handoff/$(2)_$$corner.lib "$(1)/6_final.odb $(HANDOFF_INPUTS)" \
	        "$(2) $(3)" $(call HANDOFF_OPENROAD,$(1),$(2),$(3),$$corner) || exit 1; \
	    grep "^timing model:" $(1)/logs/handoff_$$corner.log; \
	done
	@for mode in $(HANDOFF_MODES); do \
	    FLOW_BUILD=$(1) $(STAGE) handoff_$$mode $(1)/handoff/$(2)_$$mode.sdc \
	        "$(1)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff/$(2)_$(corner).spef) $(HANDOFF_INPUTS)" \
	        "$(2) $(3)" $(call HANDOFF_OPENROAD,$(1),$(2),$(3),$$mode) || exit 1; \
	    grep "^constraints:" $(1)/logs/handoff_$$mode.log; \
	done
	@cp $(1)/6_final.gds $(1)/handoff/$(2).gds
	@ls $(1)/handoff
endef

.PHONY: handoff handoff-1g0
handoff: $(if $(filter 1,$(HANDOFF_AS_BUILT)),,finish)
	$(call HANDOFF_VIEWS,$(FLOW_BUILD),bigfork_ipf,)

# The revision's views come from its own final database and carry its 1.0 ns period.
handoff-1g0: $(if $(filter 1,$(HANDOFF_AS_BUILT)),,eco-1g0)
	$(call HANDOFF_VIEWS,$(ECO_BUILD),bigfork_ipf_1g0,$(ECO_PERIOD_PS))

# READ-BACK
# The views are read as an integrator would: LEF and Liberty in a top of kit cells, timed at SS, and each
# mode's SDC on the netlist and SPEF alone.
HANDOFF_CHECK = env PYTHON_EXE=$(PYTHON_EXE) tclsh scripts/handoff_check.tcl

.PHONY: handoff-check handoff-check-1g0 handoff-check-fault
handoff-check: handoff
	@$(HANDOFF_CHECK) $(FLOW_BUILD)/handoff bigfork_ipf $(CHECKS_BUILD)/handoff

handoff-check-1g0: handoff-1g0
	@$(HANDOFF_CHECK) $(ECO_BUILD)/handoff bigfork_ipf_1g0 $(ECO_BUILD)/checks/handoff

# A LEF without its east pins, a Liberty without the arcs of l2_req_ready, a functional SDC that sources a
# file and a GDS with a wire in the keep-out must each fail the read-back.
define HANDOFF_FAULT
	@env PYTHON_EXE=$(PYTHON_EXE) tclsh tests/cases/handoff_broken.tcl $(FLOW_BUILD)/handoff bigfork_ipf \
	    $(CHECKS_BUILD)/fault/handoff_$(1) $(1)
	@$(call EXPECT_FAILURE,handoff-check,$(HANDOFF_CHECK) $(CHECKS_BUILD)/fault/handoff_$(1) bigfork_ipf \
	    $(CHECKS_BUILD)/fault/handoff_$(1)/work,$(2))
endef

handoff-check-fault: handoff
	@mkdir -p $(CHECKS_BUILD)/fault
	$(call HANDOFF_FAULT,pins,no LEF pin)
	$(call HANDOFF_FAULT,arcs,no setup arc)
	$(call HANDOFF_FAULT,source,sources a file)
	$(call HANDOFF_FAULT,gds,shapes in the keep-out)

# The 1.0667 GHz revision's views, with its 937.5 ps period
.PHONY: handoff-1g067 handoff-check-1g067
handoff-1g067: $(if $(filter 1,$(HANDOFF_AS_BUILT)),,eco-1g067)
	$(call HANDOFF_VIEWS,$(ECO_BUILD_1G067),bigfork_ipf_1g067,$(ECO_PERIOD_1G067_PS))

handoff-check-1g067: handoff-1g067
	@$(HANDOFF_CHECK) $(ECO_BUILD_1G067)/handoff bigfork_ipf_1g067 $(ECO_BUILD_1G067)/checks/handoff
