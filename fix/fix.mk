# sources of revision 1.4
# The sources are those of revision 1.3 with the modules of fix/rtl and the bench files of fix/tb in
# place of theirs. fix/bench_runs.txt lists the bench runs.
FIX_ROOT ?= build/fix
FIX_SRC := $(FIX_ROOT)/src
FIX_DESIGN := $(FIX_SRC)/design.json
FIX_MODULES := $(sort $(wildcard fix/rtl/*.sv))
FIX_BENCH := $(sort $(wildcard fix/tb/*.sv))
FIX_NEW_MODULES = $(filter-out $(addprefix fix/rtl/,$(notdir $(wildcard $(SPARE_SRC)/rtl/*.sv))),$(FIX_MODULES))
FIX_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FIX_DESIGN))
FIX_SDC := fix/constraints/wsq_func.sdc

.PHONY: fix-sources fix-bench fix-bench-12 fix-bench-23
fix-sources: $(FIX_DESIGN)
$(FIX_ROOT)/sources.sum: $(SPARE_DESIGN) FORCE
	@mkdir -p $(FIX_ROOT)
	@$(STAMP) $@ $(SPARE_DESIGN) $(sort $(wildcard $(SPARE_SRC)/rtl/*.sv $(SPARE_SRC)/tb/*.sv)) $(FIX_MODULES) $(FIX_BENCH) \
		fix/design.py fix/bench_runs.txt
$(FIX_DESIGN): $(FIX_ROOT)/sources.sum
	rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)
	cp -r $(SPARE_SRC)/rtl $(SPARE_SRC)/tb $(FIX_SRC)/
	$(if $(FIX_MODULES),cp $(FIX_MODULES) $(FIX_SRC)/rtl/)
	$(if $(FIX_BENCH),cp $(FIX_BENCH) $(FIX_SRC)/tb/)
	python3 fix/design.py $(SPARE_DESIGN) $(SPARE_SRC) $(FIX_SRC) --runs fix/bench_runs.txt $(FIX_NEW_MODULES) > $@.tmp && mv $@.tmp $@

# the bench on the revision's RTL, at 24 engines (every run) and at 12 and 23
fix-bench: fix-sources
	$(MAKE) bench-engines BENCH_ENGINES=24 BENCH_DESIGN=$(FIX_DESIGN) BENCH_INCLUDE="$(FIX_SRC)/tb $(FIX_SRC)/rtl" \
		BENCH_ENGINES_DIR=$(FIX_ROOT)/bench_24
fix-bench-12 fix-bench-23: fix-bench-%: fix-sources
	$(MAKE) bench-engines BENCH_ENGINES=$* BENCH_DESIGN=$(FIX_DESIGN) BENCH_INCLUDE="$(FIX_SRC)/tb $(FIX_SRC)/rtl" \
		BENCH_ENGINES_DIR=$(FIX_ROOT)/bench_$*

# layout
# Every stage is that of revision 1.3, run on the revision's RTL and constraints in the revision's
# build folder. The route ECO stage then gives a buffer to every data port that a timing repair left
# without one.
FIX_FLOW := $(FIX_ROOT)/flow
FIX_FINAL := $(FIX_FLOW)/final
FIX_FINAL_DEF := $(FIX_FINAL)/$(DESIGN_NAME).def
FIX_MAKE = $(MAKE) --no-print-directory BUILD=$(FIX_FLOW) RTL_FILES="$(FIX_RTL_FILES)" SDC_FILE=$(FIX_SDC) \
	FLOORPLAN_SCRIPT=spare/flow/floorplan.tcl SCAN_SCRIPTS="spare/flow/scan_swap.tcl spare/flow/spare_place.tcl" \
	CTS_SCRIPTS="spare/flow/cts.tcl lp/flow/sram_taps.tcl" STITCH_SCRIPT=spare/flow/scan_stitch.tcl \
	ROUTE_ECO_SCRIPT="fix/flow/route_eco.tcl spare/flow/route_eco.tcl spare/flow/spare.tcl" FINAL_INPUT=5_3_eco FINAL_SCRIPT=spare/flow/final.tcl \
	REPORT_STAGES="4_1_cts:placement 4_2_hold:placement 5_1_grt:global_routing 5_2_route:extracted 5_3_eco:extracted" \
	CHECKS_BUILD=$(FIX_ROOT)/checks SPARE_FLOW=$(FIX_FLOW) SPARE_REVISION=0x02 LP_INNER=1 SPARE_INNER=1 FIX_INNER=1 ECO_VIEWS_INNER=1 \
	LEAVE_OUT="^g_spare.*u_group ^u_reg_if.u_rev_ties"

FIX_STAGES := synth floorplan pdn scan global-place stitch place cts hold global-route route route-eco final gds gate report \
	stage-reports congestion equiv equiv-final check-floorplan check-chains scan-sim check-hold-buffers check-vt check-clocks \
	spare-check-netlist spare-check-layout spare-check-stages
.PHONY: $(addprefix fix-,$(FIX_STAGES))
$(addprefix fix-,$(FIX_STAGES)): fix-%: fix-sources
	@$(FIX_MAKE) $*

# the four-state reset simulation of the revision's RTL, synthesized and final netlists
.PHONY: fix-check-reset-xsim
fix-check-reset-xsim: fix-sources
	$(FIX_MAKE) final
	RESET_XSIM_DESIGN="$(FIX_RTL_FILES)" RESET_XSIM_EXTRA=$(LP_RESET_BENCH) $(FIX_MAKE) check-reset-xsim \
		XSIM_BENCH=wsq_lp_reset_xsim_tb RESET_NETLISTS="synth=$(FIX_FLOW)/synth/$(DESIGN_NAME).v final=$(FIX_FINAL_DEF:.def=.v)"

# the project's own checks on the revision's layout, each to its end
FIX_OWN_CHECKS := fix-check-hold-buffers fix-check-clocks fix-check-vt fix-check-reset-xsim fix-check-chains \
	fix-scan-sim fix-check-floorplan fix-spare-check-netlist fix-spare-check-layout fix-spare-check-stages
.PHONY: fix-own-checks
fix-own-checks:
	@status=0; \
	for target in $(FIX_OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# hand-off views of the revision, beside those of the releases
.PHONY: fix-views fix-routed-picture
# The register port is timed on reg_clk in this revision, so its models are checked once more with
# the register ports required on reg_clk.
.PHONY: view-port-clocks
fix-views: fix-sources
	$(FIX_MAKE) views view-port-clocks VIEWS=$(FIX_ROOT)/views

view-port-clocks:
	$(VIEW_CHECK) --views $(VIEWS) --out $(BUILD)/view_check_ports --port-clock reg_=reg_clk
ifeq ($(SPARE_INNER)$(FIX_INNER),)
views: fix-views
endif

fix-routed-picture: fix-sources
	$(FIX_MAKE) gds
	$${PYTHON_EXE:-python3} spare/flow/picture.py $(FIX_FINAL)/$(DESIGN_NAME).gds $(FIX_FINAL_DEF) $(CHECK_LEFS) \
		--out runs/wsq_fix_routed.png
