# sources of revision 1.3
# The sources are those of revision 1.2 with the modules of spare/rtl in place of theirs.
SPARE_ROOT ?= build/spare
SPARE_SRC := $(SPARE_ROOT)/src
SPARE_DESIGN := $(SPARE_SRC)/design.json
SPARE_MODULES := $(sort $(wildcard spare/rtl/*.sv))
SPARE_NEW_MODULES = $(filter-out $(addprefix spare/rtl/,$(notdir $(wildcard $(LP_SRC)/rtl/*.sv))),$(SPARE_MODULES))
SPARE_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SPARE_DESIGN))

.PHONY: spare-sources spare-bench spare-bench-12 spare-bench-23
spare-sources: $(SPARE_DESIGN)
$(SPARE_ROOT)/sources.sum: $(LP_DESIGN) FORCE
	@mkdir -p $(SPARE_ROOT)
	@$(STAMP) $@ $(LP_DESIGN) $(sort $(wildcard $(LP_SRC)/rtl/*.sv $(LP_SRC)/tb/*.sv)) $(SPARE_MODULES) lp/design.py
$(SPARE_DESIGN): $(SPARE_ROOT)/sources.sum
	rm -rf $(SPARE_SRC) && mkdir -p $(SPARE_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(SPARE_SRC)/
	cp $(SPARE_MODULES) $(SPARE_SRC)/rtl/
	python3 lp/design.py $(LP_DESIGN) $(LP_SRC) $(SPARE_SRC) $(SPARE_NEW_MODULES) > $@.tmp && mv $@.tmp $@

# the bench of revision 1.2 on the revision's RTL, at 24 engines (every run) and at 12 and 23
spare-bench: spare-sources
	$(MAKE) bench-engines BENCH_ENGINES=24 BENCH_DESIGN=$(SPARE_DESIGN) BENCH_INCLUDE="$(SPARE_SRC)/tb $(SPARE_SRC)/rtl" \
		BENCH_ENGINES_DIR=$(SPARE_ROOT)/bench_24
spare-bench-12 spare-bench-23: spare-bench-%: spare-sources
	$(MAKE) bench-engines BENCH_ENGINES=$* BENCH_DESIGN=$(SPARE_DESIGN) BENCH_INCLUDE="$(SPARE_SRC)/tb $(SPARE_SRC)/rtl" \
		BENCH_ENGINES_DIR=$(SPARE_ROOT)/bench_$*

# layout
# Every stage is that of revision 1.2, run on the revision's RTL in the revision's build folder,
# except the stages that must keep the spare cells: the floorplan marks them dont_touch, the scan
# stage places the groups after the swap, and the stitch and clock-tree stages take the spare flops.
# A repair of the routed database pads the removal of the reset synchronisers before the final views.
SPARE_FLOW := $(SPARE_ROOT)/flow
SPARE_FINAL := $(SPARE_FLOW)/final
SPARE_FINAL_DEF := $(SPARE_FINAL)/$(DESIGN_NAME).def
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_FLOW) RTL_FILES="$(SPARE_RTL_FILES)" \
	FLOORPLAN_SCRIPT=spare/flow/floorplan.tcl SCAN_SCRIPTS="spare/flow/scan_swap.tcl spare/flow/spare_place.tcl" \
	CTS_SCRIPTS="spare/flow/cts.tcl lp/flow/sram_taps.tcl" STITCH_SCRIPT=spare/flow/scan_stitch.tcl \
	ROUTE_ECO_SCRIPT=spare/flow/route_eco.tcl FINAL_INPUT=5_3_eco FINAL_SCRIPT=spare/flow/final.tcl \
	REPORT_STAGES="4_1_cts:placement 4_2_hold:placement 5_1_grt:global_routing 5_2_route:extracted 5_3_eco:extracted" \
	CHECKS_BUILD=$(SPARE_ROOT)/checks LP_INNER=1 SPARE_INNER=1 ECO_VIEWS_INNER=1 \
	LEAVE_OUT="^g_spare.*u_group ^u_reg_if.u_rev_ties"

SPARE_STAGES := synth floorplan pdn scan global-place stitch place cts hold global-route route route-eco final gds gate report \
	stage-reports congestion equiv equiv-final check-floorplan check-chains scan-sim check-hold-buffers check-vt check-clocks
.PHONY: $(addprefix spare-,$(SPARE_STAGES))
$(addprefix spare-,$(SPARE_STAGES)): spare-%: spare-sources
	@$(SPARE_MAKE) $*

# the four-state reset simulation of the revision's RTL, synthesized and final netlists, under the
# wrapper of revision 1.2 that also watches every SRAM clock pin
.PHONY: spare-check-reset-xsim
spare-check-reset-xsim: spare-sources
	$(SPARE_MAKE) final
	RESET_XSIM_DESIGN="$(SPARE_RTL_FILES)" RESET_XSIM_EXTRA=$(LP_RESET_BENCH) $(SPARE_MAKE) check-reset-xsim \
		XSIM_BENCH=wsq_lp_reset_xsim_tb RESET_NETLISTS="synth=$(SPARE_FLOW)/synth/$(DESIGN_NAME).v final=$(SPARE_FINAL_DEF:.def=.v)"

# the project's own checks on the revision's layout, each to its end
SPARE_OWN_CHECKS := spare-check-hold-buffers spare-check-clocks spare-check-vt spare-check-reset-xsim spare-check-chains \
	spare-scan-sim spare-check-floorplan spare-check-netlist spare-check-layout spare-check-stages
.PHONY: spare-own-checks
spare-own-checks:
	@status=0; \
	for target in $(SPARE_OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# hand-off views of the revision, beside those of the releases
.PHONY: spare-views spare-routed-picture
spare-views: spare-sources
	$(SPARE_MAKE) views VIEWS=$(SPARE_ROOT)/views
ifndef SPARE_INNER
views: spare-views
endif

# the routed layout with the spare groups marked, drawn from the GDS with the layout viewer's Python
# module
spare-routed-picture: spare-sources
	$(SPARE_MAKE) gds
	$${PYTHON_EXE:-python3} spare/flow/picture.py $(SPARE_FINAL)/$(DESIGN_NAME).gds $(SPARE_FINAL_DEF) $(CHECK_LEFS) \
		--out runs/wsq_spare_routed.png
