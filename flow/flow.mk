# FLOW SETTINGS
NUM_CORES ?= 8
FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json
OPENROAD ?= openroad
PYTHON_EXE ?= python3

STAGE := flow/stage.sh
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/wire_rc.tcl constraints/bigfork_ipf_func.sdc
RUN_OPENROAD = env FLOW_BUILD=$(FLOW_BUILD) FLOW_FREE_SCAN_EN=1 $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES)
# Reports that judge functional timing hold scan_en at 0, as the func mode of sign-off does.
RUN_OPENROAD_FUNC = env FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES)

# SYNTHESIS
# ORFS runs only this stage. The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# The SDC gives synthesis nothing that config.mk does not, so it is not hashed here.
ORFS_WORK := $(FLOW_BUILD)/orfs
SYNTH_NETLIST := $(ORFS_WORK)/results/asap7/bigfork_ipf/base/1_2_yosys.v
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
RTL_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

# ORFS names 1_2_yosys.v and 1_2_yosys.sdc as two targets of one rule, so under a parallel parent make
# both ran synthesis at once in the same folder, and one failed on the other's half-written mem.json.
# The ORFS make is therefore run with one job.
.PHONY: synth
synth:
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) is missing"; exit 1; }
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) synth $(SYNTH_NETLIST) \
	    "$(DESIGN_JSON) $(RTL_FILES) flow/config.mk" "$(SYNTH_DONT_USE)" \
	    sh -c 'rm -rf $(ORFS_WORK) && $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	        DESIGN_JSON=$(abspath $(DESIGN_JSON)) WORK_HOME=$(abspath $(ORFS_WORK)) NUM_CORES=$(NUM_CORES) \
	        "DONT_USE_CELLS=$(SYNTH_DONT_USE)" synth'
	@awk '$$3 == "cells" {total = $$1} $$3 ~ /^(BUF|TIE)/ {spare += $$1} \
	    END {printf "synth: %d cells, %d without buffers and ties\n", total, total - spare}' \
	    $(ORFS_WORK)/reports/asap7/bigfork_ipf/base/synth_stat.txt

# FLOORPLAN STAGES
.PHONY: floorplan macros pins taps pdn scan
floorplan: synth
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) floorplan $(FLOW_BUILD)/2_1_floorplan.odb \
	    "$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON)" "" \
	    env SYNTH_NETLIST=$(SYNTH_NETLIST) $(RUN_OPENROAD) flow/floorplan.tcl
	@grep "^floorplan:" $(FLOW_BUILD)/logs/floorplan.log

macros: floorplan
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) macros $(FLOW_BUILD)/2_2_macros.odb \
	    "$(FLOW_BUILD)/2_1_floorplan.odb flow/macros.tcl $(FLOW_COMMON)" "" $(RUN_OPENROAD) flow/macros.tcl

pins: macros
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) pins $(FLOW_BUILD)/2_3_pins.odb \
	    "$(FLOW_BUILD)/2_2_macros.odb flow/pins.tcl $(FLOW_COMMON)" "" $(RUN_OPENROAD) flow/pins.tcl

taps: pins
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) taps $(FLOW_BUILD)/2_4_taps.odb \
	    "$(FLOW_BUILD)/2_3_pins.odb flow/taps.tcl $(FLOW_COMMON)" "" $(RUN_OPENROAD) flow/taps.tcl

pdn: taps
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) pdn $(FLOW_BUILD)/2_5_pdn.odb \
	    "$(FLOW_BUILD)/2_4_taps.odb flow/pdn.tcl $(FLOW_COMMON)" "" $(RUN_OPENROAD) flow/pdn.tcl

scan: pdn
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) scan $(FLOW_BUILD)/2_6_scan.odb \
	    "$(FLOW_BUILD)/2_5_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)" "" $(RUN_OPENROAD) flow/scan_swap.tcl

# PLACEMENT STAGES
.PHONY: global-place resize stitch place
global-place: scan
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) global_place $(FLOW_BUILD)/3_1_global.odb \
	    "$(FLOW_BUILD)/2_6_scan.odb flow/global_place.tcl $(FLOW_COMMON)" "" $(RUN_OPENROAD) flow/global_place.tcl

resize: global-place
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) resize $(FLOW_BUILD)/3_2_resized.odb \
	    "$(FLOW_BUILD)/3_1_global.odb flow/repair_design.tcl $(FLOW_COMMON)" "" $(RUN_OPENROAD) flow/repair_design.tcl

stitch: resize
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) stitch $(FLOW_BUILD)/3_3_stitched.odb \
	    "$(FLOW_BUILD)/3_2_resized.odb flow/scan_stitch.tcl $(FLOW_COMMON)" "" $(RUN_OPENROAD) flow/scan_stitch.tcl

place: stitch
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) place $(FLOW_BUILD)/3_4_placed.odb \
	    "$(FLOW_BUILD)/3_3_stitched.odb flow/detail_place.tcl $(FLOW_COMMON)" "" $(RUN_OPENROAD) flow/detail_place.tcl

# REPORTS
# Placed timing at the 960 MHz clock and at the 1.0 GHz revision's.
.PHONY: place-report place-picture
place-report: place
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) report_1042ps $(FLOW_BUILD)/reports/place_1042ps.rpt \
	    "$(FLOW_BUILD)/3_4_placed.odb flow/report_place.tcl $(FLOW_COMMON)" "1041.7" \
	    env CORE_PERIOD_PS=1041.7 $(RUN_OPENROAD_FUNC) flow/report_place.tcl
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) report_1000ps $(FLOW_BUILD)/reports/place_1000ps.rpt \
	    "$(FLOW_BUILD)/3_4_placed.odb flow/report_place.tcl $(FLOW_COMMON)" "1000" \
	    env CORE_PERIOD_PS=1000 $(RUN_OPENROAD_FUNC) flow/report_place.tcl
	@tail -n 1 $(FLOW_BUILD)/reports/place_1042ps.rpt $(FLOW_BUILD)/reports/place_1000ps.rpt

place-picture: place
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) picture $(FLOW_BUILD)/placed.png \
	    "$(FLOW_BUILD)/3_4_placed.odb flow/picture.tcl flow/picture.py" "" \
	    sh -c 'FLOW_PICTURE_STAGE=3_4_placed $(RUN_OPENROAD) flow/picture.tcl && \
	    FLOW_BUILD=$(FLOW_BUILD) $(PYTHON_EXE) flow/picture.py 3_4_placed $(FLOW_BUILD)/placed.png'

# CHECKS
# The CI gate: constraints, macros, supplies and placement of the stitched, placed design.
.PHONY: flow-check check-floorplan check-floorplan-fault
flow-check: place
	@FLOW_BUILD=$(FLOW_BUILD) FLOW_CHECK_STAGE=3_4_placed $(RUN_OPENROAD) flow/flow_check.tcl \
	    > $(FLOW_BUILD)/logs/flow_check.log 2>&1; status=$$?; \
	    grep "^flow check:\|^FLOW CHECK" $(FLOW_BUILD)/logs/flow_check.log; exit $$status

check-floorplan: place
	@$(OPENROAD) -no_init -no_splash -db $(FLOW_BUILD)/3_4_placed.odb -exit scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1; status=$$?; \
	    grep "^check floorplan:\|^CHECK FLOORPLAN" $(FLOW_BUILD)/logs/check_floorplan.log; exit $$status

# A table macro moved into the keep-out and a fetch pin moved to the east edge must fail the check, and so
# must a strap and a signal wire drawn into the keep-out.
check-floorplan-fault: place
	@mkdir -p $(FLOW_BUILD)/fault
	@FAULT_DB=$(FLOW_BUILD)/fault/moved.odb $(OPENROAD) -no_init -no_splash -db $(FLOW_BUILD)/3_4_placed.odb \
	    -exit tests/cases/floorplan_moved.tcl > $(FLOW_BUILD)/logs/fault_build.log 2>&1
	@if $(OPENROAD) -no_init -no_splash -db $(FLOW_BUILD)/fault/moved.odb -exit scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/logs/fault_check.log 2>&1; then \
	    echo "check-floorplan-fault: the check passed a broken floorplan"; exit 1; fi
	@grep -q "^CHECK FLOORPLAN FAIL" $(FLOW_BUILD)/logs/fault_check.log || \
	    { echo "check-floorplan-fault: the check stopped without its verdict"; tail $(FLOW_BUILD)/logs/fault_check.log; exit 1; }
	@grep "^check floorplan: FAIL" $(FLOW_BUILD)/logs/fault_check.log
	@FAULT_DB=$(FLOW_BUILD)/fault/keepout.odb $(OPENROAD) -no_init -no_splash -db $(FLOW_BUILD)/3_4_placed.odb \
	    -exit tests/cases/keepout_wired.tcl > $(FLOW_BUILD)/logs/fault_keepout_build.log 2>&1
	@if $(OPENROAD) -no_init -no_splash -db $(FLOW_BUILD)/fault/keepout.odb -exit scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/logs/fault_keepout_check.log 2>&1; then \
	    echo "check-floorplan-fault: the check passed a wired keep-out"; exit 1; fi
	@grep -q "^check floorplan: FAIL keepout.*wire of VDD inside" $(FLOW_BUILD)/logs/fault_keepout_check.log || \
	    { echo "check-floorplan-fault: the keep-out fault was not found"; tail $(FLOW_BUILD)/logs/fault_keepout_check.log; exit 1; }
	@grep "^check floorplan: FAIL" $(FLOW_BUILD)/logs/fault_keepout_check.log
	@echo "check-floorplan-fault: the check failed as it should"

# WHOLE FLOW
.PHONY: flow
flow: place place-report place-picture flow-check check-floorplan check-floorplan-fault

# CLOCK TREE AND ROUTING STAGES
.PHONY: cts route-global route-detail eco finish
cts: place
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) cts $(FLOW_BUILD)/4_1_cts.odb \
	    "$(FLOW_BUILD)/3_4_placed.odb flow/cts.tcl flow/clock_balance.tcl flow/scan_order.tcl $(FLOW_COMMON)" "" \
	    $(RUN_OPENROAD) flow/cts.tcl
	@grep "^cts:\|^clock balance:\|^scan order:" $(FLOW_BUILD)/logs/cts.log | tail -n 12

route-global: cts
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) global_route $(FLOW_BUILD)/5_1_global_route.odb \
	    "$(FLOW_BUILD)/4_1_cts.odb flow/global_route.tcl flow/clock_balance.tcl $(FLOW_COMMON)" "" \
	    $(RUN_OPENROAD) flow/global_route.tcl
	@awk '/GRT-0096/ {table = ""; keep = 1} keep {table = table $$0 "\n"} keep && /^Total/ {keep = 0} \
	    END {printf "global route, usage and overflow by layer, first pass (incremental passes report overflow only):\n%s", table}' \
	    $(FLOW_BUILD)/logs/global_route.log > $(FLOW_BUILD)/reports/5_1_global_route_route.txt
	@grep "^global route:" $(FLOW_BUILD)/logs/global_route.log
	@cat $(FLOW_BUILD)/reports/5_1_global_route_route.txt

route-detail: route-global
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) detail_route $(FLOW_BUILD)/5_2_detail_route.odb \
	    "$(FLOW_BUILD)/5_1_global_route.odb flow/detail_route.tcl $(FLOW_COMMON)" "" $(RUN_OPENROAD) flow/detail_route.tcl
	@cat $(FLOW_BUILD)/reports/5_2_detail_route_route.txt

# The ECO round repairs what the extracted routed database still misses, and copies it when nothing does.
eco: route-detail
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) eco $(FLOW_BUILD)/5_3_eco.odb \
	    "$(FLOW_BUILD)/5_2_detail_route.odb $(FLOW_BUILD)/5_2_detail_route.spef flow/eco.tcl flow/eco_swaps.tcl \
	    $(FLOW_COMMON)" "" $(RUN_OPENROAD) flow/eco.tcl
	@cat $(FLOW_BUILD)/reports/5_3_eco_route.txt

finish: eco
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) finish $(FLOW_BUILD)/6_final.odb \
	    "$(FLOW_BUILD)/5_3_eco.odb flow/finish.tcl $(FLOW_COMMON)" "" $(RUN_OPENROAD) flow/finish.tcl
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) gds $(FLOW_BUILD)/6_final.gds \
	    "$(FLOW_BUILD)/6_final.def flow/gds.sh" "" env FLOW_BUILD=$(FLOW_BUILD) flow/gds.sh

# STAGE REPORTS
# Setup at SS, hold at FF and SS, cells, Vt shares and the routing figures, then the tree's skew and insertion.
STAGE_REPORT = @FLOW_BUILD=$(FLOW_BUILD) $(STAGE) report_$(1) $(FLOW_BUILD)/reports/$(1).rpt \
	    "$(FLOW_BUILD)/$(1).odb flow/report_stage.tcl $(FLOW_COMMON)" "" \
	    env REPORT_STAGE=$(1) $(RUN_OPENROAD) flow/report_stage.tcl && \
	    FLOW_BUILD=$(FLOW_BUILD) $(STAGE) clock_$(1) $(FLOW_BUILD)/reports/clock_$(1).rpt \
	    "$(FLOW_BUILD)/$(1).odb scripts/clock_report.tcl $(FLOW_COMMON)" "" \
	    env CLOCK_REPORT_STAGE=$(1) $(RUN_OPENROAD) scripts/clock_report.tcl && \
	    tail -n 1 $(FLOW_BUILD)/logs/report_$(1).log $(FLOW_BUILD)/logs/clock_$(1).log

# The hold buffers by path class and by the clock gates of launch and capture, where the repair adds them.
HOLD_REPORT = @FLOW_BUILD=$(FLOW_BUILD) $(STAGE) hold_$(1) $(FLOW_BUILD)/reports/hold_$(1).rpt \
	    "$(FLOW_BUILD)/$(1).odb scripts/hold_report.tcl $(FLOW_COMMON)" "" \
	    env HOLD_REPORT_STAGE=$(1) $(RUN_OPENROAD) scripts/hold_report.tcl && \
	    tail -n 1 $(FLOW_BUILD)/logs/hold_$(1).log

.PHONY: cts-report route-global-report route-detail-report eco-report finish-report
cts-report: cts
	$(call STAGE_REPORT,4_1_cts)
	$(call HOLD_REPORT,4_1_cts)

route-global-report: route-global
	$(call STAGE_REPORT,5_1_global_route)
	$(call HOLD_REPORT,5_1_global_route)

route-detail-report: route-detail
	$(call STAGE_REPORT,5_2_detail_route)

eco-report: eco
	$(call STAGE_REPORT,5_3_eco)

finish-report: finish
	$(call STAGE_REPORT,6_final)

# WHOLE BACK END
.PHONY: backend
backend: cts-report route-global-report route-detail-report eco-report finish-report

# ROUTED PICTURE
# doc/images/routed.png is this picture of the final database.
.PHONY: routed-picture
routed-picture: finish
	@FLOW_BUILD=$(FLOW_BUILD) $(STAGE) routed_picture $(FLOW_BUILD)/routed.png \
	    "$(FLOW_BUILD)/6_final.odb flow/picture.tcl flow/picture.py" "" \
	    sh -c 'FLOW_PICTURE_STAGE=6_final $(RUN_OPENROAD) flow/picture.tcl && \
	    FLOW_BUILD=$(FLOW_BUILD) $(PYTHON_EXE) flow/picture.py 6_final $(FLOW_BUILD)/routed.png'

# WIRE RC
# flow/wire_rc.tcl holds per-layer wire RC fitted to a routed database and its extraction.
FIT_DB ?= $(FLOW_BUILD)/5_2_detail_route.odb
FIT_SPEF ?= $(FLOW_BUILD)/5_2_detail_route.spef
.PHONY: wire-rc
wire-rc:
	@test -f $(FIT_DB) -a -f $(FIT_SPEF) || { echo "wire-rc: $(FIT_DB) or $(FIT_SPEF) is missing"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/reports
	@env FIT_RUN=$(FIT_RUN) $(OPENROAD) -python -no_init -no_splash -exit -threads $(NUM_CORES) \
		scripts/fit_wire_rc.py $(FIT_DB) $(FIT_SPEF) flow/wire_rc.tcl $(FLOW_BUILD)/reports/wire_rc_nets.csv
