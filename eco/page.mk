# PAGE REVISION
# The functional ECO on the base: sequential prefetch stops at the 4 KiB page boundary. rtl/ and tb/ stay
# frozen; make copies them and applies the patches, and the level's design file points at the copies.
PAGE_BUILD ?= $(FLOW_BUILD)_page
PAGE_SOURCES := build/page_src
PAGE_PATCHES := $(wildcard eco/page/rtl.patch eco/page/tb.patch)
PAGE_DESIGN := designs/bigfork_ipf_page.json
CONFIG_PAGE := signoff/bigfork_ipf_page.toml

.PHONY: page-sources page-bench page-synth
page-sources:
	@FLOW_BUILD=$(PAGE_BUILD) $(STAGE) page_sources $(PAGE_SOURCES)/rtl/ipf_sequential.sv \
	    "$(PAGE_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)" "" \
	    sh -c 'rm -rf $(PAGE_SOURCES) && mkdir -p $(PAGE_SOURCES) && cp -r rtl tb $(PAGE_SOURCES)/ && \
	        for patch in $(PAGE_PATCHES); do patch -d $(PAGE_SOURCES) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done'

page-bench: page-sources
	signoff run $(CONFIG_PAGE) --only lock,design,bench --out $(SIGNOFF_OUT)/page_bench

# The changed RTL synthesized with the base's settings: the logic ECO's target and sign-off's reference.
page-synth: page-sources
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(PAGE_DESIGN) FLOW_BUILD=$(PAGE_BUILD)

# LOGIC ECO
# The cone script is generated from the two synthesized netlists and the base's routed netlist, and its
# committed copy is what the round runs, so that the round's edits can be read in the repository. A cone
# that differs from the committed one stops the round.
PAGE_SYNTH_NETLIST := $(PAGE_BUILD)/orfs/results/asap7/bigfork_ipf/base/1_2_yosys.v
PAGE_PERIOD_PS := 1041.7
RUN_PAGE = env FLOW_BUILD=$(PAGE_BUILD) ECO_BASE=$(ECO_BASE) CORE_PERIOD_PS=$(PAGE_PERIOD_PS) FLOW_FREE_SCAN_EN=1 \
	$(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES)
PAGE_ROUND_INPUTS = $(ECO_BASE)/6_final.odb eco/page/cone.tcl eco/page/round.tcl eco/page/edit.tcl eco/common.tcl \
	$(FLOW_COMMON)

.PHONY: page-cone page-checkpoint eco-page
page-cone: page-synth $(if $(filter $(FLOW_BUILD),$(ECO_BASE)),finish)
	@FLOW_BUILD=$(PAGE_BUILD) $(STAGE) page_cone $(PAGE_BUILD)/cone.tcl \
	    "eco/page/cone.py $(SYNTH_NETLIST) $(PAGE_SYNTH_NETLIST) $(ECO_BASE)/6_final.v" "" \
	    python3 eco/page/cone.py $(FLOW_HOME)/platforms/asap7/lib/NLDM $(SYNTH_NETLIST) $(PAGE_SYNTH_NETLIST) \
	    $(ECO_BASE)/6_final.v u_front.u_sequential. $(PAGE_BUILD)/cone.tcl
	@grep "^cone: proved\|^cone: *[0-9]* x" $(PAGE_BUILD)/logs/page_cone.log
	@cmp -s $(PAGE_BUILD)/cone.tcl eco/page/cone.tcl || \
	    { echo "page-cone: $(PAGE_BUILD)/cone.tcl differs from eco/page/cone.tcl"; diff $(PAGE_BUILD)/cone.tcl eco/page/cone.tcl | head; exit 1; }

# The unit's registers on global-route estimates once the cone is placed and repaired, before any routing
page-checkpoint: page-cone
	@FLOW_BUILD=$(PAGE_BUILD) $(STAGE) page_checkpoint $(PAGE_BUILD)/reports/checkpoint.txt "$(PAGE_ROUND_INPUTS)" \
	    "$(PAGE_PERIOD_PS)" env PAGE_CHECKPOINT=1 $(RUN_PAGE) eco/page/round.tcl
	@head -n 8 $(PAGE_BUILD)/reports/checkpoint.txt

# The logic round writes the placed database and the nets that it touched. The routing stage lays every
# net again from new global routes and repairs on them as the base flow does (eco/page/route.tcl says
# why not only the touched ones), the finish stage fills and extracts into routed/, the 1.0 GHz
# revision's threshold rounds close setup on that extraction with every wire kept, and the report times
# the unit's changed registers on the base's extraction and on the revision's. The route needs about 31 GB, so it takes turns with the levels' sign-offs through
# their lock.
PAGE_GROUPS = $(RUN_PAGE) eco/page/groups.tcl
# The 1.0 GHz revision's threshold rounds, at the base's period, on the routed revision's extraction
RUN_PAGE_SWAPS = env FLOW_BUILD=$(PAGE_BUILD) ECO_BASE=$(PAGE_BUILD)/routed CORE_PERIOD_PS=$(PAGE_PERIOD_PS) \
	FLOW_FREE_SCAN_EN=1 $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES)

# PAGE_AFTER names targets that must be made first; make signoff names the threshold revisions' rounds.
PAGE_AFTER ?=
eco-page: page-cone | $(PAGE_AFTER)
	@FLOW_BUILD=$(PAGE_BUILD) $(STAGE) page_round $(PAGE_BUILD)/eco_placed.odb "$(PAGE_ROUND_INPUTS)" "$(PAGE_PERIOD_PS)" \
	    $(RUN_PAGE) eco/page/round.tcl
	@cat $(PAGE_BUILD)/reports/eco_page_logic.txt
	@$(SIGNOFF_SERIAL) env FLOW_BUILD=$(PAGE_BUILD) $(STAGE) page_route $(PAGE_BUILD)/eco_routed.odb \
	    "$(PAGE_BUILD)/eco_placed.odb eco/page/route.tcl eco/page/edit.tcl eco/common.tcl $(FLOW_COMMON)" "$(PAGE_PERIOD_PS)" \
	    $(RUN_PAGE) eco/page/route.tcl
	@cat $(PAGE_BUILD)/reports/eco_page_route.txt
	@FLOW_BUILD=$(PAGE_BUILD) $(STAGE) page_finish $(PAGE_BUILD)/routed/6_final.odb \
	    "$(PAGE_BUILD)/eco_routed.odb eco/page/finish.tcl eco/common.tcl $(FLOW_COMMON)" "$(PAGE_PERIOD_PS)" \
	    $(RUN_PAGE) eco/page/finish.tcl
	@FLOW_BUILD=$(PAGE_BUILD) $(STAGE) page_swaps $(PAGE_BUILD)/eco_1.odb \
	    "$(PAGE_BUILD)/routed/6_final.odb $(PAGE_BUILD)/routed/6_final.spef eco/round_1.tcl eco/apply_swaps.tcl \
	    eco/common.tcl $(FLOW_COMMON)" "$(PAGE_PERIOD_PS)" sh -c '$(RUN_PAGE_SWAPS) eco/round_1.tcl && $(RUN_PAGE_SWAPS) eco/apply_swaps.tcl'
	@cat $(PAGE_BUILD)/reports/eco_round_1.txt
	@FLOW_BUILD=$(PAGE_BUILD) $(STAGE) page_final $(PAGE_BUILD)/6_final.odb \
	    "$(PAGE_BUILD)/eco_1.odb $(PAGE_BUILD)/eco_1.spef eco/round_2.tcl eco/common.tcl $(FLOW_COMMON)" \
	    "$(PAGE_PERIOD_PS)" $(RUN_PAGE_SWAPS) eco/round_2.tcl
	@cat $(PAGE_BUILD)/reports/eco_round_2.txt
	@FLOW_BUILD=$(PAGE_BUILD) $(STAGE) eco_gds $(PAGE_BUILD)/6_final.gds \
	    "$(PAGE_BUILD)/6_final.def flow/gds.sh" "" env FLOW_BUILD=$(PAGE_BUILD) flow/gds.sh
	@FLOW_BUILD=$(PAGE_BUILD) $(STAGE) page_report $(PAGE_BUILD)/reports/eco_page.txt \
	    "$(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef $(PAGE_BUILD)/6_final.odb $(PAGE_BUILD)/6_final.spef \
	    eco/page/groups.tcl eco/common.tcl $(FLOW_COMMON)" "$(PAGE_PERIOD_PS)" \
	    sh -c 'env GROUPS_DB=$(ECO_BASE)/6_final.odb GROUPS_REPORT=$(PAGE_BUILD)/reports/groups_base.txt $(PAGE_GROUPS) && \
	        env GROUPS_DB=$(PAGE_BUILD)/6_final.odb GROUPS_REPORT=$(PAGE_BUILD)/reports/groups_page.txt $(PAGE_GROUPS) && \
	        cat $(PAGE_BUILD)/reports/eco_page_logic.txt $(PAGE_BUILD)/reports/eco_page_route.txt \
	        $(PAGE_BUILD)/reports/groups_base.txt $(PAGE_BUILD)/reports/groups_page.txt > $(PAGE_BUILD)/reports/eco_page.txt'
	@cat $(PAGE_BUILD)/reports/eco_page.txt

# EQUIVALENCE
# The ECO's database against the changed RTL's synthesized netlist, and that netlist against the RTL, in a
# folder of their own ahead of the level's whole sign-off.
.PHONY: equiv-page handoff-page handoff-check-page signoff-page
equiv-page: eco-page
	signoff run $(CONFIG_PAGE) -D flow=$(PAGE_BUILD) -D base=$(ECO_BASE) --only equiv,rtl \
	    --out $(SIGNOFF_OUT)/bigfork_ipf_page_equiv -j $(SIGNOFF_JOBS)

# HAND-OFF
# The revision's views come from its own final database and carry the base's period.
handoff-page: $(if $(filter 1,$(HANDOFF_AS_BUILT)),,eco-page)
	$(call HANDOFF_VIEWS,$(PAGE_BUILD),bigfork_ipf_page,)

handoff-check-page: handoff-page
	@$(HANDOFF_CHECK) $(PAGE_BUILD)/handoff bigfork_ipf_page $(PAGE_BUILD)/checks/handoff

# SIGN-OFF OF THE REVISION
# Of the project's own checks, the scan shift and the four-state reset simulation run on the ECO's netlist,
# the frozen layout holds registers, macros, clock cells and grid to the base's, and the Vt share, the
# outline and the read-back of the hand-off views apply as for the base.
signoff-page: eco-page
	-$(MAKE) equiv-page
	$(SIGNOFF_SERIAL) signoff run $(CONFIG_PAGE) -D flow=$(PAGE_BUILD) -D base=$(ECO_BASE) \
	    --out $(SIGNOFF_OUT)/bigfork_ipf_page -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k vt-share vt-share-fault outline scan-shift four-state frozen-layout frozen-layout-fault handoff-check-page \
	    CHECKS_BUILD=$(PAGE_BUILD)/checks FINAL_DB=$(PAGE_BUILD)/6_final.odb FROZEN_BASE_DB=$(ECO_BASE)/6_final.odb \
	    SCAN_NETLIST=$(PAGE_BUILD)/6_final.v SCAN_CHAINS=$(ECO_BASE)/scan_chains.txt FOUR_STATE_NETLIST=$(PAGE_BUILD)/6_final.v; \
	own=$$?; \
	mkdir -p $(SIGNOFF_OUT); echo "signoff exit $$status, own checks exit $$own" | tee $(SIGNOFF_OUT)/bigfork_ipf_page.exit; \
	test $$status -eq 0 -a $$own -eq 0
