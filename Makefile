DESIGN_NAME := wsq
NUM_THREADS ?= 8
BUILD ?= build/flow/$(DESIGN_NAME)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# sources
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
endif
SDC_FILE ?= constraints/wsq_func.sdc
SDC_FILE_FUNC := $(SDC_FILE)
SDC_FILE_SHIFT := constraints/wsq_shift.sdc

# kit views
# Synthesis and placement read the SS views. The fakeram views are typical-only and serve every corner.
VT_FLAVOURS := LVT SLVT
LIB_FILES := $(foreach vt,$(VT_FLAVOURS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(LIB_DIR)/fakeram7_2048x39.lib $(LIB_DIR)/fakeram7_64x28.lib
LIB_FILES_SS := $(LIB_FILES)
LIB_FILES_TT := $(subst _SS_,_TT_,$(LIB_FILES))
LIB_FILES_FF := $(subst _SS_,_FF_,$(LIB_FILES))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

# DFFHQx4 has no scan twin. Scan flops and clock gates come only from the scan swap and the RTL.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) SDF* ICG* DFFASRHQN*

export PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES LIB_FILES_SS LIB_FILES_TT LIB_FILES_FF
export DONT_USE_CELLS SYNTH_DONT_USE_CELLS
export DESIGN_NAME NUM_THREADS SDC_FILE SDC_FILE_FUNC SDC_FILE_SHIFT
export DESIGN_TOP := $(DESIGN_NAME)
export SYNTH_LIB_FILES := $(LIB_FILES)
export RESULTS_DIR := $(BUILD)
export NETLIST := $(BUILD)/synth/$(DESIGN_NAME).v
export SYNC_WRAPPERS := $(BUILD)/synth/sync_wrappers.txt

comma := ,
OWN_CHECKS ?=
include tools/tools.mk
-include scripts/checks.mk
-include formal/model.mk
-include formal/survivors.mk
ifeq ($(wildcard formal/model.mk),)
model:
	@echo "make model: formal/model.mk is missing"; exit 1
endif

STAMP := python3 scripts/stamp.py
LOG = $(BUILD)/logs
# stages that a revision may replace
CTS_SCRIPTS ?= flow/cts.tcl flow/sram_taps.tcl
STITCH_SCRIPT ?= flow/scan_stitch.tcl
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
SCAN_SCRIPTS ?= flow/scan_swap.tcl
# a revision may repair its routed database in a stage of its own ahead of the final views
FINAL_INPUT ?= 5_2_route
FINAL_SCRIPT ?= flow/final.tcl
ROUTE_ECO_SCRIPT ?= route-eco-script-not-set
FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(ROUTER_PROCS)

.PHONY: route-eco ci-fix check-chains scan-sim all synth floorplan pdn scan global-place stitch place cts hold global-route route final gds gate views stage-reports report picture routed-picture congestion check-floorplan test-scripts test ci signoff release equiv model clean versions FORCE
all: place

# synthesis
synth: $(NETLIST)
$(BUILD)/synth.sum: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILE) tools/synth.tcl -- $(LIB_FILES) $(SYNTH_DONT_USE_CELLS) N_ENGINES=$(N_ENGINES)
$(NETLIST): $(BUILD)/synth.sum
	@mkdir -p $(LOG)
	$(SYNTH_CMD) $(BUILD)/synth $(SDC_FILE) $(RTL_FILES) > $(LOG)/1_synth.log 2>&1 || (tail -20 $(LOG)/1_synth.log; exit 1)
	@grep -h "$(SYNTH_SUMMARY_MESSAGE)" $(LOG)/1_synth.log

# layout stages
floorplan: $(BUILD)/2_1_floorplan.odb
$(BUILD)/floorplan.sum: $(NETLIST) FORCE
	@$(STAMP) $@ $(NETLIST) $(SDC_FILE) $(FLOW_COMMON) $(FLOORPLAN_SCRIPT) flow/pins.tcl flow/pin_order.txt -- $(LIB_FILES) $(DONT_USE_CELLS)
$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.sum
	$(LAYOUT_CMD) -log $(LOG)/2_1_floorplan.log $(FLOORPLAN_SCRIPT) > /dev/null

pdn: $(BUILD)/2_2_pdn.odb
$(BUILD)/pdn.sum: $(BUILD)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/2_1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl
$(BUILD)/2_2_pdn.odb: $(BUILD)/pdn.sum
	$(LAYOUT_CMD) -log $(LOG)/2_2_pdn.log flow/pdn.tcl > /dev/null

scan: $(BUILD)/2_3_scan.odb
$(BUILD)/scan.sum: $(BUILD)/2_2_pdn.odb FORCE
	@$(STAMP) $@ $(BUILD)/2_2_pdn.odb $(SYNC_WRAPPERS) $(FLOW_COMMON) $(SCAN_SCRIPTS)
$(BUILD)/2_3_scan.odb: $(BUILD)/scan.sum
	$(LAYOUT_CMD) -log $(LOG)/2_3_scan.log $(firstword $(SCAN_SCRIPTS)) > /dev/null

global-place: $(BUILD)/3_1_global.odb
$(BUILD)/global_place.sum: $(BUILD)/2_3_scan.odb FORCE
	@$(STAMP) $@ $(BUILD)/2_3_scan.odb $(SDC_FILE) $(FLOW_COMMON) flow/global_place.tcl
$(BUILD)/3_1_global.odb: $(BUILD)/global_place.sum
	$(LAYOUT_CMD) -log $(LOG)/3_1_global.log flow/global_place.tcl > /dev/null

stitch: $(BUILD)/3_2_stitch.odb
$(BUILD)/stitch.sum: $(BUILD)/3_1_global.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_1_global.odb $(SYNC_WRAPPERS) $(FLOW_COMMON) $(STITCH_SCRIPT)
$(BUILD)/3_2_stitch.odb: $(BUILD)/stitch.sum
	$(LAYOUT_CMD) -log $(LOG)/3_2_stitch.log $(STITCH_SCRIPT) > /dev/null

place: $(BUILD)/3_place.odb
$(BUILD)/place.sum: $(BUILD)/3_2_stitch.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_2_stitch.odb $(SDC_FILE) $(FLOW_COMMON) flow/place.tcl
$(BUILD)/3_place.odb: $(BUILD)/place.sum
	$(LAYOUT_CMD) -log $(LOG)/3_place.log flow/place.tcl > /dev/null

cts: $(BUILD)/4_1_cts.odb
$(BUILD)/cts.sum: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_place.odb $(SDC_FILE) $(FLOW_COMMON) $(CTS_SCRIPTS)
$(BUILD)/4_1_cts.odb: $(BUILD)/cts.sum
	$(LAYOUT_CMD) -log $(LOG)/4_1_cts.log $(firstword $(CTS_SCRIPTS)) > /dev/null

hold: $(BUILD)/4_2_hold.odb
$(BUILD)/hold.sum: $(BUILD)/4_1_cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/4_1_cts.odb $(SDC_FILE_FUNC) $(SDC_FILE_SHIFT) $(FLOW_COMMON) flow/hold.tcl
$(BUILD)/4_2_hold.odb: $(BUILD)/hold.sum
	$(LAYOUT_CMD) -log $(LOG)/4_2_hold.log flow/hold.tcl > /dev/null

global-route: $(BUILD)/5_1_grt.odb
$(BUILD)/grt.sum: $(BUILD)/4_2_hold.odb FORCE
	@$(STAMP) $@ $(BUILD)/4_2_hold.odb $(SDC_FILE_FUNC) $(SDC_FILE_SHIFT) $(FLOW_COMMON) flow/global_route.tcl
$(BUILD)/5_1_grt.odb: $(BUILD)/grt.sum
	$(LAYOUT_CMD) -log $(LOG)/5_1_grt.log flow/global_route.tcl > /dev/null

route: $(BUILD)/5_2_route.odb
$(BUILD)/route.sum: $(BUILD)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_1_grt.odb $(SDC_FILE) $(FLOW_COMMON) flow/detail_route.tcl
$(BUILD)/5_2_route.odb: $(BUILD)/route.sum
	$(LAYOUT_CMD) -log $(LOG)/5_2_route.log flow/detail_route.tcl > /dev/null

route-eco: $(BUILD)/5_3_eco.odb
$(BUILD)/route_eco.sum: $(BUILD)/5_2_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_2_route.odb $(SDC_FILE_FUNC) $(SDC_FILE_SHIFT) $(SYNC_WRAPPERS) $(FLOW_COMMON) $(ROUTE_ECO_SCRIPT)
$(BUILD)/5_3_eco.odb: $(BUILD)/route_eco.sum
	$(LAYOUT_CMD) -log $(LOG)/5_3_eco.log $(firstword $(ROUTE_ECO_SCRIPT)) > /dev/null

# final views
FINAL := $(BUILD)/final
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_*.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds)
final: $(FINAL)/$(DESIGN_NAME).def
$(BUILD)/final.sum: $(BUILD)/$(FINAL_INPUT).odb FORCE
	@$(STAMP) $@ $(BUILD)/$(FINAL_INPUT).odb $(SDC_FILE) $(FLOW_COMMON) $(FINAL_SCRIPT)
$(FINAL)/$(DESIGN_NAME).def: $(BUILD)/final.sum
	$(LAYOUT_CMD) -log $(LOG)/6_final.log $(FINAL_SCRIPT) > /dev/null

gds: $(FINAL)/$(DESIGN_NAME).gds
$(FINAL)/$(DESIGN_NAME).gds: $(FINAL)/$(DESIGN_NAME).def flow/gds.py
	DEF_FILE=$< GDS_FILE=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" GDS_ALLOW_EMPTY="fakeram" \
		LEF_FILES="$(abspath $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))" \
		python3 flow/gds.py > $(LOG)/6_gds.log 2>&1 || (tail -5 $(LOG)/6_gds.log; exit 1)

# gates on the routed design
gate: $(FINAL)/$(DESIGN_NAME).def flow/gate.tcl
	GATE_DB=$(FINAL)/$(DESIGN_NAME).odb PENDING=signoff/pending $(LAYOUT_CMD) -log $(LOG)/gate.log flow/gate.tcl > /dev/null || \
		(grep FAIL $(BUILD)/reports/gate.txt; tail -2 $(LOG)/gate.log; exit 1)
	@if grep -E "$(LAYOUT_UNMATCHED_MESSAGES)" $(LOG)/gate.log | grep -v "$(LAYOUT_IGNORED_MESSAGE)"; then \
		echo "gate: a constraint matches nothing"; exit 1; fi
	@grep -q "^gate: 0 wiring faults" $(LOG)/gate.log || (echo "gate: wiring faults"; exit 1)
	@cat $(BUILD)/reports/gate.txt

include flow/views.mk
include $(wildcard tb/*.mk)
include lp/duty.mk
include eco/eco.mk
include lp/lp.mk
include scripts/released.mk
include spare/spare.mk
include spare/checks.mk
include fix/fix.mk
include fix/bench_selftest.mk
include tests/unit/latency.mk

# stage reports: slack per clock, mode and corner, clock trees per corner
REPORT_STAGES := 4_1_cts:placement 4_2_hold:placement 5_1_grt:global_routing 5_2_route:extracted
stage-reports: $(foreach entry,$(REPORT_STAGES),$(BUILD)/reports/$(word 1,$(subst :, ,$(entry))).txt)
define stage_report
$(BUILD)/reports/$(1).txt: $(BUILD)/$(1).odb flow/stage_report.tcl flow/clock_report.tcl
	STAGE=$(1) PARASITICS=$(2) $$(LAYOUT_CMD) -log $$(LOG)/report_$(1).log flow/stage_report.tcl > /dev/null
	for corner in ss tt ff; do \
		STAGE=$(1) PARASITICS=$(2) CORNER=$$$$corner $$(LAYOUT_CMD) -log $$(LOG)/clocks_$(1)_$$$$corner.log flow/clock_report.tcl > /dev/null || exit 1; \
	done
endef
$(foreach entry,$(REPORT_STAGES),$(eval $(call stage_report,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))))

report: $(BUILD)/reports/place.txt
$(BUILD)/report.sum: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_place.odb $(SDC_FILE) $(FLOW_COMMON) flow/report.tcl
$(BUILD)/reports/place.txt: $(BUILD)/report.sum
	$(LAYOUT_CMD) -log $(LOG)/3_report.log flow/report.tcl > /dev/null

# picture of the placed design
picture: runs/wsq_placed.png
runs/wsq_placed.png: $(BUILD)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ DEF_FILE=$< openroad -exit -no_splash flow/picture.tcl > $(LOG)/picture.log 2>&1

routed-picture: runs/wsq_routed.png
runs/wsq_routed.png: $(BUILD)/final/$(DESIGN_NAME).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen ROUTED=1 PIXELS=640 PICTURE=$@ DEF_FILE=$< openroad -exit -no_splash flow/picture.tcl > $(LOG)/routed_picture.log 2>&1

congestion: $(BUILD)/reports/congestion.png
$(BUILD)/reports/congestion.png: $(BUILD)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen CONGESTION=1 PICTURE=$@ DEF_FILE=$< openroad -exit -no_splash -threads $(NUM_THREADS) flow/picture.tcl > $(LOG)/congestion.log 2>&1

check-floorplan: $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl --pins flow/pin_order.txt \
		--lef $(SC_LEF) $(ADDITIONAL_LEFS) --sync-wrappers $(SYNC_WRAPPERS)

test-scripts:
	python3 -m pytest -q tests/test_check_floorplan.py tests/test_check_chains.py tests/test_engines_summary.py model

# scan chains of the final layout
check-chains: $(BUILD)/final/$(DESIGN_NAME).def
	python3 scripts/check_chains.py --def $< --lef $(SC_LEF) $(ADDITIONAL_LEFS) --sync-wrappers $(SYNC_WRAPPERS)

SCAN_MODELS := tb/macros/fakeram7_2048x39.v tb/macros/fakeram7_64x28.v
scan-sim: $(BUILD)/final/$(DESIGN_NAME).v
	python3 scripts/scan_shift_sim.py --netlist $< --chains $(BUILD)/reports/scan_chains.txt \
		--macros $(SCAN_MODELS) --build $(BUILD)/scan_sim
	python3 scripts/scan_shift_sim.py --netlist $< --chains $(BUILD)/reports/scan_chains.txt \
		--macros $(SCAN_MODELS) --build $(BUILD)/scan_sim_cut --case tests/cases/scan/cut_hop.case

OWN_CHECKS += check-chains scan-sim

test: ci
# Releases 1.0.1, 1.1, 1.2 and 1.3 are laid out only by make signoff and make release, which rebuild
# their DEFs byte for byte. CI fails if a file or setting that builds 1.0.1, 1.1 or 1.2 differs from
# the release, and runs the lock, design and bench checks of every released revision. Revision 1.4
# runs beside them, in its own build folder and with its own threads. Every step runs even after one
# has failed.
CI_FIX_THREADS ?= 6
ci:
	@status=0; \
	$(MAKE) --no-print-directory eco-sources lp-sources spare-sources fix-sources || status=1; \
	$(MAKE) --no-print-directory ci-fix NUM_THREADS=$(CI_FIX_THREADS) > $(FIX_ROOT)/ci.log 2>&1 & fix_job=$$!; \
	$(MAKE) --no-print-directory check-released-sources || status=1; \
	signoff run signoff/wsq.toml -j $(NUM_THREADS) --only lock,design,bench || status=1; \
	signoff run signoff/wsq_eco.toml -j $(NUM_THREADS) --only lock,design,bench --out build/signoff/eco_ci || status=1; \
	signoff run signoff/wsq_lp.toml -j $(NUM_THREADS) --only lock,design,bench --out build/signoff/lp_ci || status=1; \
	signoff run signoff/wsq_spare.toml -j $(NUM_THREADS) --only lock,design,bench --out build/signoff/spare_ci || status=1; \
	$(MAKE) test-scripts check-openroad-commands || status=1; \
	$(MAKE) --no-print-directory own-checks-selftest || status=1; \
	$(MAKE) --no-print-directory check-latency fix-bench-selftest || status=1; \
	wait $$fix_job || status=1; \
	echo "revision 1.4:"; cat $(FIX_ROOT)/ci.log; \
	exit $$status

# revision 1.4 in CI: its bench checks with coverage and mutants, the layout through detailed routing
# with the routed checks and the spare checks, the early sign-off on its placed layout and the proof
# of its final netlist
ci-fix:
	@status=0; \
	signoff run signoff/wsq_fix.toml -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/fix_ci || status=1; \
	$(MAKE) fix-place || status=1; \
	signoff run signoff/wsq_fix.toml -j $(NUM_THREADS) --early $(FIX_FLOW)/3_place.def --out build/signoff/fix_early || status=1; \
	$(MAKE) fix-final fix-gate fix-equiv-final || status=1; \
	$(MAKE) fix-spare-check-netlist fix-spare-check-layout fix-spare-check-stages fix-check-chains fix-scan-sim || status=1; \
	exit $$status

# Sign-off rebuilds the layout from an empty build folder, then runs the whole sign-off and the
# project's own checks, each to its end. By default the run writes its figures to runs/signoff.csv,
# for a change that moves them. The release run (make release) applies the release bars instead:
# nothing may be open, the lock check compares the limits with the locked copies beside the
# checkout, and the record check compares the figures with the committed runs/signoff.csv.
SIGNOFF_JOBS ?= 4
SIGNOFF_MODE ?= --record
# Revision 1.1 is rebuilt after the release's layout, as an ECO on its routed database, and signed
# off with its own configuration and the same own checks on its layout. Revisions 1.2 and 1.3 are
# laid out afresh from their RTL and signed off in that order, because each configuration holds its
# pins to the final database of the revision before it, and so is revision 1.4.
signoff:
	rm -rf $(BUILD) $(ECO_ROOT) $(LP_ROOT) $(SPARE_ROOT) $(FIX_ROOT)
	@status=0; \
	$(MAKE) gds views || status=1; \
	signoff run signoff/wsq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_MODE) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	$(MAKE) eco-gds eco-gate eco-equiv eco-equiv-final || status=1; \
	signoff run signoff/wsq_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_MODE) --out build/signoff/wsq_eco || status=1; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	$(MAKE) lp-gds lp-gate lp-equiv lp-equiv-final || status=1; \
	signoff run signoff/wsq_lp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_MODE) --out build/signoff/wsq_lp || status=1; \
	for check in $(LP_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	$(MAKE) spare-gds spare-gate spare-equiv spare-equiv-final || status=1; \
	signoff run signoff/wsq_spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_MODE) --out build/signoff/wsq_spare || status=1; \
	for check in $(SPARE_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	$(MAKE) fix-gds fix-gate fix-equiv fix-equiv-final || status=1; \
	signoff run signoff/wsq_fix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_MODE) --out build/signoff/wsq_fix || status=1; \
	for check in $(FIX_OWN_CHECKS) check-latency; do $(MAKE) $$check || status=1; done; \
	$(MAKE) check-released-defs check-released-sources || status=1; \
	exit $$status

release:
	$(MAKE) signoff SIGNOFF_MODE=--release

# releases 1.0.1, 1.1, 1.2 and 1.3 rebuilt byte for byte
RELEASED_DEFS ?= $(FINAL)/$(DESIGN_NAME).def=9d3ff937b6c55b9e5cedbc98a103ad6c \
	$(ECO_FINAL)/$(DESIGN_NAME).def=f3b6c26ddb3f50ae15b47ab2972bbd29 \
	$(LP_FINAL_DEF)=645e6adbe1ae05aefa003d57f78e7c5f \
	$(SPARE_FINAL_DEF)=ab950861e10a4c588c47acf4520e37ea
.PHONY: check-released-defs selftest-released-defs
check-released-defs:
	@status=0; \
	for entry in $(RELEASED_DEFS); do \
		file=$${entry%=*}; released=$${entry##*=}; \
		if [ ! -f $$file ]; then echo "FAIL released DEF $$file: missing"; status=1; continue; fi; \
		built=$$(md5sum < $$file | cut -d' ' -f1); \
		if [ "$$built" = "$$released" ]; then echo "PASS released DEF $$file: MD5 $$built, as released"; \
		else echo "FAIL released DEF $$file: MD5 $$built, released $$released"; status=1; fi; \
	done; \
	exit $$status

selftest-released-defs:
	@$(call expect_failure,$@,$(MAKE) --no-print-directory check-released-defs \
		RELEASED_DEFS=$(CASES)/hold_share.def=9d3ff937b6c55b9e5cedbc98a103ad6c,FAIL released DEF)
SELFTESTS += selftest-released-defs

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:
