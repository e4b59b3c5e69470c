# HAND-OFF VIEWS
# The abstract and netlist come from one session, and each corner's SPEF and Liberty model from a session of
# its own. The SDC of each mode and the GDS are copied as they are.
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_INPUTS = $(FLOW_BUILD)/6_final.odb flow/handoff.tcl $(FLOW_COMMON)

.PHONY: handoff
handoff: finish
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) handoff_abstract $(HANDOFF)/bigfork_ipf.lef "$(HANDOFF_INPUTS)" "" \
	    env HANDOFF_VIEW=abstract $(RUN_OPENROAD_FUNC) flow/handoff.tcl
	@grep "^abstract:" $(FLOW_BUILD)/logs/handoff_abstract.log
	@for corner in $(HANDOFF_CORNERS); do \
	    FLOW_BUILD=$(FLOW_BUILD) $(STAGE) handoff_$$corner $(HANDOFF)/bigfork_ipf_$$corner.lib "$(HANDOFF_INPUTS)" "" \
	        env HANDOFF_VIEW=$$corner $(RUN_OPENROAD_FUNC) flow/handoff.tcl || exit 1; \
	done
	@cp constraints/bigfork_ipf_func.sdc constraints/bigfork_ipf_shift.sdc $(HANDOFF)/
	@cp $(FLOW_BUILD)/6_final.gds $(HANDOFF)/bigfork_ipf.gds
	@ls $(HANDOFF)
