# 1.0 GHZ REVISION
# The rounds start from the base's final database and write the revision's own folder. A base in another
# folder (ECO_BASE) is taken as it stands, and only the default one is rebuilt first.
ECO_BASE ?= $(FLOW_BUILD)
ECO_BUILD ?= $(FLOW_BUILD)_1g0
ECO_PERIOD_PS := 1000
CONFIG_1G0 := signoff/bigfork_ipf_1g0.toml
RUN_ECO = env FLOW_BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) CORE_PERIOD_PS=$(ECO_PERIOD_PS) FLOW_FREE_SCAN_EN=1 \
	$(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES)

# Round 1 swaps threshold flavours alone and keeps every wire. Round 2 sizes, buffers and reroutes what
# round 1 left failing, and passes round 1's database through when nothing fails.
.PHONY: eco-1g0 signoff-1g0
eco-1g0: $(if $(filter $(FLOW_BUILD),$(ECO_BASE)),finish)
	@FLOW_BUILD=$(ECO_BUILD) $(STAGE) eco_round_1 $(ECO_BUILD)/eco_1.odb \
	    "$(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef eco/round_1.tcl eco/apply_swaps.tcl eco/common.tcl \
	    $(FLOW_COMMON)" "$(ECO_PERIOD_PS)" sh -c '$(RUN_ECO) eco/round_1.tcl && $(RUN_ECO) eco/apply_swaps.tcl'
	@cat $(ECO_BUILD)/reports/eco_round_1.txt
	@FLOW_BUILD=$(ECO_BUILD) $(STAGE) eco_round_2 $(ECO_BUILD)/6_final.odb \
	    "$(ECO_BUILD)/eco_1.odb $(ECO_BUILD)/eco_1.spef eco/round_2.tcl eco/common.tcl $(FLOW_COMMON)" \
	    "$(ECO_PERIOD_PS)" $(RUN_ECO) eco/round_2.tcl
	@cat $(ECO_BUILD)/reports/eco_round_2.txt
	@FLOW_BUILD=$(ECO_BUILD) $(STAGE) eco_gds $(ECO_BUILD)/6_final.gds \
	    "$(ECO_BUILD)/6_final.def flow/gds.sh" "" env FLOW_BUILD=$(ECO_BUILD) flow/gds.sh

# EQUIVALENCE OF EACH ROUND
# Round 1's database is proved equivalent to the base's synthesized netlist on its own, in a folder where it
# stands as the final database; the last round's is proved by the whole sign-off below.
.PHONY: equiv-1g0-round-1
equiv-1g0-round-1: eco-1g0
	@mkdir -p $(ECO_BUILD)/round_1_equiv
	@ln -sfn ../eco_1.odb $(ECO_BUILD)/round_1_equiv/6_final.odb
	signoff run $(CONFIG_1G0) -D flow=$(ECO_BUILD)/round_1_equiv -D base=$(ECO_BASE) --only equiv \
	    --out $(SIGNOFF_OUT)/bigfork_ipf_1g0_round_1 -j $(SIGNOFF_JOBS)

# SIGN-OFF OF THE REVISION
# The command judges the revision's database against the base's synthesized netlist and start database.
# Of the project's own checks, the Vt share (at the specification's 25%), the outline, the scan shift
# through the revision's netlist, the frozen layout (registers, macros and grid against the base's) and the
# read-back of its hand-off views apply to it. The four-state simulation reads the synthesized netlist,
# which the rounds do not change.
signoff-1g0: eco-1g0
	$(SIGNOFF_SERIAL) signoff run $(CONFIG_1G0) -D flow=$(ECO_BUILD) -D base=$(ECO_BASE) --out $(SIGNOFF_OUT)/bigfork_ipf_1g0 \
	    -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k equiv-1g0-round-1 vt-share vt-share-fault outline scan-shift frozen-layout frozen-layout-fault \
	    handoff-check-1g0 SLVT_BUDGET_PCT=25 \
	    CHECKS_BUILD=$(ECO_BUILD)/checks FINAL_DB=$(ECO_BUILD)/6_final.odb FROZEN_BASE_DB=$(ECO_BASE)/6_final.odb \
	    SCAN_NETLIST=$(ECO_BUILD)/6_final.v SCAN_CHAINS=$(ECO_BASE)/scan_chains.txt; \
	own=$$?; \
	mkdir -p $(SIGNOFF_OUT); echo "signoff exit $$status, own checks exit $$own" | tee $(SIGNOFF_OUT)/bigfork_ipf_1g0.exit; \
	test $$status -eq 0 -a $$own -eq 0

# 1.0667 GHZ REVISION
# The speed grade at 937.5 ps is built from the same base database by rounds of its own, into its own folder.
ECO_BUILD_1G067 ?= $(FLOW_BUILD)_1g067
ECO_PERIOD_1G067_PS := 937.5
CONFIG_1G067 := signoff/bigfork_ipf_1g067.toml
RUN_ECO_1G067 = env FLOW_BUILD=$(ECO_BUILD_1G067) ECO_BASE=$(ECO_BASE) CORE_PERIOD_PS=$(ECO_PERIOD_1G067_PS) \
	FLOW_FREE_SCAN_EN=1 $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES)
ECO_1G067_COMMON := eco/common.tcl eco/1g067/paths.tcl $(FLOW_COMMON)

# The base's failing paths at 937.5 ps by path class, with the delay shares of each class's worst path
.PHONY: measure-1g067 eco-1g067 equiv-1g067-round-1 signoff-1g067
measure-1g067: $(if $(filter $(FLOW_BUILD),$(ECO_BASE)),finish)
	@FLOW_BUILD=$(ECO_BUILD_1G067) $(STAGE) measure $(ECO_BUILD_1G067)/reports/path_classes.txt \
	    "$(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef eco/1g067/measure.tcl $(ECO_1G067_COMMON)" \
	    "$(ECO_PERIOD_1G067_PS)" $(RUN_ECO_1G067) eco/1g067/measure.tcl
	@cat $(ECO_BUILD_1G067)/reports/path_classes.txt

# Round 1 swaps threshold flavours on the base's extraction and keeps every wire.
eco-1g067: $(if $(filter $(FLOW_BUILD),$(ECO_BASE)),finish)
	@FLOW_BUILD=$(ECO_BUILD_1G067) $(STAGE) eco_round_1 $(ECO_BUILD_1G067)/eco_1.odb \
	    "$(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.spef eco/1g067/round_1.tcl eco/apply_swaps.tcl $(ECO_1G067_COMMON)" \
	    "$(ECO_PERIOD_1G067_PS)" sh -c '$(RUN_ECO_1G067) eco/1g067/round_1.tcl && $(RUN_ECO_1G067) eco/apply_swaps.tcl'
	@cat $(ECO_BUILD_1G067)/reports/eco_round_1.txt
	@FLOW_BUILD=$(ECO_BUILD_1G067) $(STAGE) eco_final $(ECO_BUILD_1G067)/6_final.odb \
	    "$(ECO_BUILD_1G067)/eco_1.odb $(ECO_BUILD_1G067)/eco_1.spef eco/1g067/final.tcl $(ECO_1G067_COMMON)" \
	    "$(ECO_PERIOD_1G067_PS)" $(RUN_ECO_1G067) eco/1g067/final.tcl
	@cat $(ECO_BUILD_1G067)/reports/eco_final.txt
	@FLOW_BUILD=$(ECO_BUILD_1G067) $(STAGE) eco_gds $(ECO_BUILD_1G067)/6_final.gds \
	    "$(ECO_BUILD_1G067)/6_final.def flow/gds.sh" "" env FLOW_BUILD=$(ECO_BUILD_1G067) flow/gds.sh

equiv-1g067-round-1: eco-1g067
	@mkdir -p $(ECO_BUILD_1G067)/round_1_equiv
	@ln -sfn ../eco_1.odb $(ECO_BUILD_1G067)/round_1_equiv/6_final.odb
	signoff run $(CONFIG_1G067) -D flow=$(ECO_BUILD_1G067)/round_1_equiv -D base=$(ECO_BASE) --only equiv \
	    --out $(SIGNOFF_OUT)/bigfork_ipf_1g067_round_1 -j $(SIGNOFF_JOBS)

# The same own checks as the 1.0 GHz revision's, on this revision's databases and views.
signoff-1g067: eco-1g067
	$(SIGNOFF_SERIAL) signoff run $(CONFIG_1G067) -D flow=$(ECO_BUILD_1G067) -D base=$(ECO_BASE) --out $(SIGNOFF_OUT)/bigfork_ipf_1g067 \
	    -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k equiv-1g067-round-1 vt-share vt-share-fault outline scan-shift frozen-layout frozen-layout-fault \
	    handoff-check-1g067 SLVT_BUDGET_PCT=25 \
	    CHECKS_BUILD=$(ECO_BUILD_1G067)/checks FINAL_DB=$(ECO_BUILD_1G067)/6_final.odb FROZEN_BASE_DB=$(ECO_BASE)/6_final.odb \
	    SCAN_NETLIST=$(ECO_BUILD_1G067)/6_final.v SCAN_CHAINS=$(ECO_BASE)/scan_chains.txt; \
	own=$$?; \
	mkdir -p $(SIGNOFF_OUT); echo "signoff exit $$status, own checks exit $$own" | tee $(SIGNOFF_OUT)/bigfork_ipf_1g067.exit; \
	test $$status -eq 0 -a $$own -eq 0
