# sources of revision 1.2
# The sources are those of revision 1.1 with the modules of lp/rtl in place of theirs.
LP_ROOT ?= build/lp
LP_SRC := $(LP_ROOT)/src
LP_DESIGN := $(LP_SRC)/design.json
LP_MODULES := $(sort $(wildcard lp/rtl/*.sv))
LP_NEW_MODULES = $(filter-out $(addprefix lp/rtl/,$(notdir $(wildcard $(ECO_SRC)/rtl/*.sv))),$(LP_MODULES))
LP_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP_DESIGN))

.PHONY: lp-sources lp-bench lp-bench-12 lp-bench-23
lp-sources: $(LP_DESIGN)
$(LP_ROOT)/sources.sum: $(ECO_DESIGN) FORCE
	@mkdir -p $(LP_ROOT)
	@$(STAMP) $@ $(ECO_DESIGN) $(sort $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*.sv)) $(LP_MODULES) lp/design.py
$(LP_DESIGN): $(LP_ROOT)/sources.sum
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(LP_SRC)/
	cp $(LP_MODULES) $(LP_SRC)/rtl/
	python3 lp/design.py $(ECO_DESIGN) $(ECO_SRC) $(LP_SRC) $(LP_NEW_MODULES) > $@.tmp && mv $@.tmp $@

# the bench of revision 1.1 on the revision's RTL, at 24 engines (every run) and at 12 and 23
lp-bench: lp-sources
	$(MAKE) bench-engines BENCH_ENGINES=24 BENCH_DESIGN=$(LP_DESIGN) BENCH_INCLUDE="$(LP_SRC)/tb $(LP_SRC)/rtl" \
		BENCH_ENGINES_DIR=$(LP_ROOT)/bench_24
lp-bench-12 lp-bench-23: lp-bench-%: lp-sources
	$(MAKE) bench-engines BENCH_ENGINES=$* BENCH_DESIGN=$(LP_DESIGN) BENCH_INCLUDE="$(LP_SRC)/tb $(LP_SRC)/rtl" \
		BENCH_ENGINES_DIR=$(LP_ROOT)/bench_$*

# layout
# Every stage is the release's, run on the revision's RTL in the revision's build folder, except the
# clock-tree stage, which puts each SRAM's clock gate where the release puts its tap buffer.
LP_FLOW := $(LP_ROOT)/flow
LP_FINAL := $(LP_FLOW)/final
LP_FINAL_DEF := $(LP_FINAL)/$(DESIGN_NAME).def
LP_CTS_SCRIPTS := lp/flow/cts.tcl lp/flow/sram_taps.tcl
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_FLOW) RTL_FILES="$(LP_RTL_FILES)" CTS_SCRIPTS="$(LP_CTS_SCRIPTS)" \
	STITCH_SCRIPT=lp/flow/scan_stitch.tcl CHECKS_BUILD=$(LP_ROOT)/checks LP_INNER=1 SPARE_INNER=1 ECO_VIEWS_INNER=1

LP_STAGES := synth floorplan place cts hold global-route route final gds gate report stage-reports congestion \
	equiv equiv-final check-floorplan check-chains scan-sim check-hold-buffers check-vt check-clocks
.PHONY: $(addprefix lp-,$(LP_STAGES))
$(addprefix lp-,$(LP_STAGES)): lp-%: lp-sources
	$(LP_MAKE) $*

# the four-state reset simulation of the revision's RTL, synthesized and final netlists, with its
# bench inside a wrapper that also watches every SRAM clock pin
LP_RESET_BENCH := lp/tb/wsq_lp_reset_xsim_tb.sv
.PHONY: lp-check-reset-xsim
lp-check-reset-xsim: lp-sources
	$(LP_MAKE) final
	RESET_XSIM_DESIGN="$(LP_RTL_FILES)" RESET_XSIM_EXTRA=$(LP_RESET_BENCH) $(LP_MAKE) check-reset-xsim \
		XSIM_BENCH=wsq_lp_reset_xsim_tb RESET_NETLISTS="synth=$(LP_FLOW)/synth/$(DESIGN_NAME).v final=$(LP_FLOW)/final/$(DESIGN_NAME).v"

# the project's own checks on the revision's layout, each to its end
LP_OWN_CHECKS := lp-check-hold-buffers lp-check-clocks lp-check-vt lp-check-reset-xsim lp-check-chains lp-scan-sim \
	lp-check-floorplan
.PHONY: lp-own-checks
lp-own-checks:
	@status=0; \
	for target in $(LP_OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# hand-off views of the revision, beside the release's
.PHONY: lp-views lp-routed-picture
lp-views: lp-sources
	$(LP_MAKE) views VIEWS=$(LP_ROOT)/views
ifndef LP_INNER
views: lp-views
endif

lp-routed-picture: lp-sources
	$(LP_MAKE) final
	QT_QPA_PLATFORM=offscreen ROUTED=1 PIXELS=640 PICTURE=runs/wsq_lp_routed.png DEF_FILE=$(LP_FINAL_DEF) \
		openroad -exit -no_splash flow/picture.tcl > $(LP_ROOT)/routed_picture.log 2>&1 || \
		(tail -5 $(LP_ROOT)/routed_picture.log; exit 1)

# the reset check's bad case: revision 1.1's RTL, whose SRAM clocks run on, under the same wrapper
.PHONY: lp-selftest-reset-xsim
lp-selftest-reset-xsim: eco-sources
	@$(call expect_failure,$@,RESET_XSIM_DESIGN="$(ECO_RTL_FILES)" RESET_XSIM_EXTRA=$(LP_RESET_BENCH) \
		RTL_SIM='$(call XSIM,wsq_lp_reset_xsim_tb,$(LP_ROOT)/checks/selftest/xsim/rtl.f)' \
		scripts/reset_xsim.sh $(LP_ROOT)/checks/selftest/xsim,after reset and with no access)
SELFTESTS += lp-selftest-reset-xsim
