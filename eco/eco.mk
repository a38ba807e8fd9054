# patched sources of revision 1.1
# The released rtl/ and tb/ are locked, so the patches are applied to copies under build/eco/src.
ECO_ROOT ?= build/eco
ECO_SRC := $(ECO_ROOT)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SOURCES_IN := $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json $(ECO_PATCHES) eco/runs.txt eco/design.py

.PHONY: eco-sources eco-bench eco-bench-12 eco-bench-23 release-bench
eco-sources: $(ECO_DESIGN)
$(ECO_ROOT)/sources.sum: FORCE
	@mkdir -p $(ECO_ROOT)
	@$(STAMP) $@ $(ECO_SOURCES_IN)
$(ECO_DESIGN): $(ECO_ROOT)/sources.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		if [ -s $$patch ]; then \
			patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || \
				{ echo "eco-sources: $$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
		fi; \
	done
	python3 eco/design.py design.json $(ECO_SRC) eco/runs.txt > $@.tmp && mv $@.tmp $@

# the patched bench at 24 engines (every run, Verilator, as the bench check builds it) and at 12 and 23
eco-bench: eco-sources
	$(MAKE) bench-engines BENCH_ENGINES=24 BENCH_DESIGN=$(ECO_DESIGN) BENCH_INCLUDE="$(ECO_SRC)/tb $(ECO_SRC)/rtl" \
		BENCH_ENGINES_DIR=$(ECO_ROOT)/bench_24
eco-bench-12 eco-bench-23: eco-bench-%: eco-sources
	$(MAKE) bench-engines BENCH_ENGINES=$* BENCH_DESIGN=$(ECO_DESIGN) BENCH_INCLUDE="$(ECO_SRC)/tb $(ECO_SRC)/rtl" \
		BENCH_ENGINES_DIR=$(ECO_ROOT)/bench_$*

# synthesis of the patched RTL, with the release's synthesis script
ECO_FLOW := $(ECO_ROOT)/flow
ECO_NETLIST := $(ECO_FLOW)/synth/$(DESIGN_NAME).v
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

.PHONY: eco-synth eco-diff eco-layout
eco-synth: $(ECO_NETLIST)
$(ECO_FLOW)/synth.sum: $(ECO_DESIGN) FORCE
	@mkdir -p $(ECO_FLOW)/logs
	@$(STAMP) $@ $(ECO_RTL_FILES) $(SDC_FILE) tools/synth.tcl -- $(LIB_FILES) $(SYNTH_DONT_USE_CELLS) N_ENGINES=$(N_ENGINES)
$(ECO_NETLIST): $(ECO_FLOW)/synth.sum
	$(SYNTH_CMD) $(ECO_FLOW)/synth $(SDC_FILE) $(ECO_RTL_FILES) > $(ECO_FLOW)/logs/1_synth.log 2>&1 || \
		(tail -20 $(ECO_FLOW)/logs/1_synth.log; exit 1)
	@grep -h "$(SYNTH_SUMMARY_MESSAGE)" $(ECO_FLOW)/logs/1_synth.log

# the gate-level difference between the released netlist (the final netlist of the routed database)
# and the revision's synthesized netlist
ECO_DIFF := $(ECO_FLOW)/diff
ECO_DIFF_LEFS := $(SC_LEF) $(ADDITIONAL_LEFS)
eco-diff: $(ECO_DIFF)/changes.txt
$(ECO_DIFF)/diff.sum: $(ECO_NETLIST) $(NETLIST) $(FINAL)/$(DESIGN_NAME).v FORCE
	@mkdir -p $(ECO_DIFF)
	@$(STAMP) $@ $(ECO_NETLIST) $(FINAL)/$(DESIGN_NAME).v scripts/eco_diff.py $(wildcard eco/rebuild.txt)
$(ECO_DIFF)/changes.txt: $(ECO_DIFF)/diff.sum
	python3 scripts/eco_diff.py --start $(FINAL)/$(DESIGN_NAME).v --revised $(ECO_NETLIST) --final $(FINAL)/$(DESIGN_NAME).v \
		--lef $(ECO_DIFF_LEFS) --lib $(LIB_FILES) $(if $(wildcard eco/rebuild.txt),--rebuild eco/rebuild.txt) \
		--out $(ECO_DIFF)/changes.tmp --summary $(ECO_DIFF)/summary.txt --patched $(ECO_DIFF)/patched.v \
		> $(ECO_DIFF)/diff.log 2>&1 || (tail -5 $(ECO_DIFF)/diff.log; exit 1)
	@tail -1 $(ECO_DIFF)/diff.log
	mv $(ECO_DIFF)/changes.tmp $@

# the difference made on the released routed database
eco-layout: $(ECO_FLOW)/eco_2_routed.odb
$(ECO_FLOW)/layout.sum: $(ECO_DIFF)/changes.txt $(FINAL)/$(DESIGN_NAME).odb eco-diff-proof FORCE
	@$(STAMP) $@ $(ECO_DIFF)/changes.txt $(FINAL)/$(DESIGN_NAME).odb $(BUILD)/reports/scan_chains.txt $(FLOW_COMMON) eco/layout.tcl
$(ECO_FLOW)/eco_2_routed.odb: $(ECO_FLOW)/layout.sum
	ECO_START_DB=$(FINAL)/$(DESIGN_NAME).odb ECO_CHANGES=$(ECO_DIFF)/changes.txt ECO_CHAINS=$(BUILD)/reports/scan_chains.txt \
		RESULTS_DIR=$(ECO_FLOW) $(LAYOUT_CMD) -log $(ECO_FLOW)/logs/eco_layout.log eco/layout.tcl > /dev/null || \
		(tail -20 $(ECO_FLOW)/logs/eco_layout.log; exit 1)

# timing repair of the new cells and nets on the routed database; the stage saves 5_2_route in
# the revision's build folder, so that the release's final stage writes its views from there
eco-repair: $(ECO_FLOW)/5_2_route.odb
$(ECO_FLOW)/repair.sum: $(ECO_FLOW)/eco_2_routed.odb FORCE
	@$(STAMP) $@ $(ECO_FLOW)/eco_2_routed.odb $(SDC_FILE_FUNC) $(SDC_FILE_SHIFT) $(FLOW_COMMON) eco/repair.tcl
$(ECO_FLOW)/5_2_route.odb: $(ECO_FLOW)/repair.sum
	RESULTS_DIR=$(ECO_FLOW) $(LAYOUT_CMD) -log $(ECO_FLOW)/logs/eco_repair.log eco/repair.tcl > /dev/null || \
		(tail -20 $(ECO_FLOW)/logs/eco_repair.log; exit 1)

# views of the revision, with the release's final stage and GDS merge
ECO_FINAL := $(ECO_FLOW)/final
.PHONY: eco-final eco-gds eco-gate
eco-final: $(ECO_FINAL)/$(DESIGN_NAME).def
$(ECO_FLOW)/final.sum: $(ECO_FLOW)/5_2_route.odb FORCE
	@$(STAMP) $@ $(ECO_FLOW)/5_2_route.odb $(SDC_FILE) $(FLOW_COMMON) flow/final.tcl
$(ECO_FINAL)/$(DESIGN_NAME).def: $(ECO_FLOW)/final.sum
	RESULTS_DIR=$(ECO_FLOW) $(LAYOUT_CMD) -log $(ECO_FLOW)/logs/6_final.log flow/final.tcl > /dev/null
	cp $(ECO_FLOW)/reports/scan_chains.txt $(ECO_FINAL)/scan_chains.txt

eco-gds: $(ECO_FINAL)/$(DESIGN_NAME).gds
$(ECO_FINAL)/$(DESIGN_NAME).gds: $(ECO_FINAL)/$(DESIGN_NAME).def flow/gds.py
	DEF_FILE=$< GDS_FILE=$@ KLAYOUT_TECH=$(KLAYOUT_TECH) CELL_GDS="$(CELL_GDS)" GDS_ALLOW_EMPTY="fakeram" \
		LEF_FILES="$(abspath $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))" \
		python3 flow/gds.py > $(ECO_FLOW)/logs/6_gds.log 2>&1 || (tail -5 $(ECO_FLOW)/logs/6_gds.log; exit 1)

# the routed checks of the release's gate on the revised layout: unrouted nets, router markers,
# wiring faults, unconstrained ends and negative slack not on the pending list
eco-gate: $(ECO_FINAL)/$(DESIGN_NAME).def flow/gate.tcl
	GATE_DB=$(ECO_FINAL)/$(DESIGN_NAME).odb PENDING=signoff/pending RESULTS_DIR=$(ECO_FLOW) \
		$(LAYOUT_CMD) -log $(ECO_FLOW)/logs/gate.log flow/gate.tcl > /dev/null || \
		(grep FAIL $(ECO_FLOW)/reports/gate.txt; tail -2 $(ECO_FLOW)/logs/gate.log; exit 1)
	@if grep -E "$(LAYOUT_UNMATCHED_MESSAGES)" $(ECO_FLOW)/logs/gate.log | grep -v "$(LAYOUT_IGNORED_MESSAGE)"; then \
		echo "eco-gate: a constraint matches nothing"; exit 1; fi
	@grep -q "^gate: 0 wiring faults" $(ECO_FLOW)/logs/gate.log || (echo "eco-gate: wiring faults"; exit 1)
	@cat $(ECO_FLOW)/reports/gate.txt

# the project's own checks on the revised layout, each as the release's check with the revision's
# views; make eco-own-checks runs them all to their end
ECO_CHECKS_BUILD := $(ECO_ROOT)/checks
ECO_FINAL_DEF := $(ECO_FINAL)/$(DESIGN_NAME).def
ECO_OWN_CHECKS := eco-check-hold-buffers eco-check-clocks eco-check-vt eco-check-reset-xsim eco-check-chains \
	eco-scan-sim eco-check-floorplan
.PHONY: eco-own-checks $(ECO_OWN_CHECKS)
eco-own-checks:
	@status=0; \
	for target in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

eco-check-hold-buffers eco-check-vt eco-check-clocks: eco-%: eco-final
	$(MAKE) --no-print-directory $* FINAL_DEF=$(ECO_FINAL_DEF) CLOCK_DB=$(ECO_FINAL_DEF) CHECKS_BUILD=$(ECO_CHECKS_BUILD)

eco-check-reset-xsim: eco-final eco-sources
	RESET_XSIM_DESIGN="$(ECO_RTL_FILES)" $(MAKE) --no-print-directory check-reset-xsim CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
		RESET_NETLISTS="synth=$(ECO_NETLIST) final=$(ECO_FINAL)/$(DESIGN_NAME).v"

eco-check-chains: eco-final
	python3 scripts/check_chains.py --def $(ECO_FINAL_DEF) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
		--sync-wrappers $(ECO_FLOW)/synth/sync_wrappers.txt

eco-scan-sim: eco-final
	python3 scripts/scan_shift_sim.py --netlist $(ECO_FINAL)/$(DESIGN_NAME).v --chains $(ECO_FINAL)/scan_chains.txt \
		--macros $(SCAN_MODELS) --build $(ECO_ROOT)/scan_sim
	python3 scripts/scan_shift_sim.py --netlist $(ECO_FINAL)/$(DESIGN_NAME).v --chains $(ECO_FINAL)/scan_chains.txt \
		--macros $(SCAN_MODELS) --build $(ECO_ROOT)/scan_sim_cut --case tests/cases/scan/cut_hop.case

eco-check-floorplan: eco-final
	python3 scripts/check_floorplan.py --def $(ECO_FINAL_DEF) --settings flow/settings.tcl --pins flow/pin_order.txt \
		--lef $(SC_LEF) $(ADDITIONAL_LEFS) --sync-wrappers $(ECO_FLOW)/synth/sync_wrappers.txt

# hand-off views of the revision, made by the release's views target from the revision's layout;
# make views builds them beside the release's
ECO_VIEWS := $(ECO_ROOT)/views
.PHONY: eco-views
eco-views: eco-gds
	$(MAKE) --no-print-directory views BUILD=$(ECO_FLOW) VIEWS=$(ECO_VIEWS) ECO_VIEWS_INNER=1 LP_INNER=1 SPARE_INNER=1 \
		-o $(ECO_FINAL)/$(DESIGN_NAME).gds -o $(ECO_FINAL)/$(DESIGN_NAME).def
ifndef ECO_VIEWS_INNER
views: eco-views
endif

# picture of the changed region, for the record: the new cells alone over the box of all of them
ECO_PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash eco/picture.tcl
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/$(DESIGN_NAME).def eco/picture.tcl scripts/def_subset.py
	grep "^add " $(ECO_DIFF)/changes.txt | cut -d' ' -f2 > $(ECO_FLOW)/new_cells.txt
	python3 scripts/def_subset.py $(ECO_FINAL_DEF) $(ECO_FLOW)/new_cells.txt > $(ECO_FLOW)/new_cells.def
	NEW_CELLS=$(ECO_FLOW)/new_cells.txt DEF_FILE=$(ECO_FLOW)/new_cells.def PICTURE=runs/wsq_eco_new_cells.png PIXELS=1200 \
		$(ECO_PICTURE) > $(ECO_FLOW)/logs/picture_new.log 2>&1 || (tail -5 $(ECO_FLOW)/logs/picture_new.log; exit 1)
	@grep "^picture:" $(ECO_FLOW)/logs/picture_new.log

# picture of the revision's whole routed layout, drawn as the release's routed picture
.PHONY: eco-routed-picture
eco-routed-picture: $(ECO_FINAL)/$(DESIGN_NAME).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen ROUTED=1 PIXELS=640 PICTURE=runs/wsq_eco_routed.png DEF_FILE=$(ECO_FINAL_DEF) \
		openroad -exit -no_splash flow/picture.tcl > $(ECO_FLOW)/logs/routed_picture.log 2>&1 || \
		(tail -5 $(ECO_FLOW)/logs/routed_picture.log; exit 1)

# slow-corner paths into the grant register and the register read data, before and after
.PHONY: eco-paths
eco-paths: eco-final
	PATHS_DB=$(FINAL)/$(DESIGN_NAME).odb PATHS_OUT=$(ECO_FLOW)/reports/paths_release.txt RESULTS_DIR=$(ECO_FLOW) \
		$(LAYOUT_CMD) -log $(ECO_FLOW)/logs/paths_release.log eco/paths.tcl > /dev/null
	PATHS_DB=$(ECO_FINAL)/$(DESIGN_NAME).odb PATHS_OUT=$(ECO_FLOW)/reports/paths_eco.txt RESULTS_DIR=$(ECO_FLOW) \
		$(LAYOUT_CMD) -log $(ECO_FLOW)/logs/paths_eco.log eco/paths.tcl > /dev/null
	@cat $(ECO_FLOW)/reports/paths_release.txt $(ECO_FLOW)/reports/paths_eco.txt

# the RTL unit checks on the patched RTL: grant to channel FIFO write (latency limit as the release's),
# the die engine and die pair cases; the hold input of pass select is left at 0 by the unit benches
.PHONY: eco-unit-control
eco-unit-control: eco-sources
	rm -rf $(ECO_SRC)/tests && mkdir -p $(ECO_SRC)/tests
	cp -r tests/unit $(ECO_SRC)/tests/unit
	ln -s $(abspath tests/cases) $(ECO_SRC)/tests/cases
	FLOW_HOME=$(FLOW_HOME) bash $(ECO_SRC)/tests/unit/run_control.sh $(abspath $(ECO_ROOT))/unit_control

# mutants of the revision's RTL, each applied to a copy of the patched sources, with the run that must
# catch it and its message
ECO_MUTANT_BUILD ?= $(ECO_ROOT)/mutants
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
ECO_MUTANTS := hold_ignored drained_no_credit drained_ungated admit_ungated admit_holders_held
ECO_MUTANTS += id_unchanged hold_reset_lost hold_reg_reset hold_write_refused
ECO_MUTANTS += drained_in_reload hold_lost_on_chan_reset
hold_ignored_RUN := smoke,hold_traffic
hold_ignored_MESSAGE := beats after reg_ack_o of the hold
drained_no_credit_RUN := geometry,hold_ready_low
drained_no_credit_MESSAGE := after CHAN_HOLD read DRAINED
drained_ungated_RUN := registers
drained_ungated_MESSAGE := CHAN_HOLD 00000f00, expected 00000000
admit_ungated_RUN := strings4,hold_admit
admit_ungated_MESSAGE := admitted while channel 0 is held and the die holds no slot
admit_holders_held_RUN := strings4,hold_admit
admit_holders_held_MESSAGE := expected [0-9a-f]* from the held pages
id_unchanged_RUN := registers
id_unchanged_MESSAGE := ID (0000): read 57530100, expected 57530101
hold_reset_lost_RUN := reset_all,hold_reset_core
hold_reset_lost_MESSAGE := CHAN_HOLD [0-9a-fx]*, expected 00000000
hold_reg_reset_RUN := reset_all,hold_reset_core
hold_reg_reset_MESSAGE := admitted while channel 0 is held\|after rst_reg_n: CHAN_HOLD
drained_in_reload_RUN := reset_chan,hold_reset_chan
drained_in_reload_MESSAGE := DRAINED\[0\] read 1 during the channel reset
hold_lost_on_chan_reset_RUN := reset_chan,hold_reset_chan
hold_lost_on_chan_reset_MESSAGE := after CHAN_HOLD read DRAINED\|delivered under the hold\|beats after reg_ack_o of the hold
hold_write_refused_RUN := registers
hold_write_refused_MESSAGE := admitted while channel 1 is held\|CHAN_HOLD written while dies hold slots

# Mutants that no run catches, listed as misses with their reasons. Each is run, and one that a
# run does fail is reported, so that it can move to the list above.
ECO_MUTANTS_MISSED := hold_copy_removed
hold_copy_removed_RUN := collide,hold_edges smoke,hold_traffic
hold_copy_removed_REASON := the register unit's HOLD then gates the channel one core cycle earlier, and the register port sets no cycle by which a hold must act

.PHONY: eco-assert-mutants eco-assert-mutant-clean $(addprefix eco-assert-mutant-,$(ECO_MUTANTS) $(ECO_MUTANTS_MISSED))

eco-assert-mutants: eco-assert-mutant-clean $(addprefix eco-assert-mutant-,$(ECO_MUTANTS) $(ECO_MUTANTS_MISSED))
	@echo "eco-assert-mutants: $(words $(ECO_MUTANTS)) mutants caught by their runs, $(words $(ECO_MUTANTS_MISSED)) listed as missed"

# a copy of the patched sources with a mutant applied, and the file list of its bench
define eco_mutant_copy
	@rm -rf $(ECO_MUTANT_BUILD)/$(1) && mkdir -p $(ECO_MUTANT_BUILD)/$(1)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_MUTANT_BUILD)/$(1)/
	$(if $(2),@patch -s -p1 -d $(ECO_MUTANT_BUILD)/$(1) < tests/cases/eco_mutants/$(1).patch || \
		(echo "FAIL eco-assert-mutants: tests/cases/eco_mutants/$(1).patch does not apply"; exit 1))
	@printf '%s\n' --timescale 1ns/1ps $(addprefix $(ECO_MUTANT_BUILD)/$(1)/,$(RTL_FILES)) $(ASSERT_MODELS) \
		$(patsubst $(ECO_SRC)/%,$(ECO_MUTANT_BUILD)/$(1)/%,$(ECO_BENCH_FILES)) > $(ECO_MUTANT_BUILD)/$(1)/bench.f
endef

# the unchanged revision passes every run that a mutant is checked with, and shows none of the messages
eco-assert-mutant-clean: eco-sources
	$(call eco_mutant_copy,clean,)
	@for run in $(sort $(foreach mutant,$(ECO_MUTANTS) $(ECO_MUTANTS_MISSED),$($(mutant)_RUN))); do \
		log=$(ECO_MUTANT_BUILD)/clean/$$run.log; \
		$(call XSIM,$(ASSERT_TOP),$(ECO_MUTANT_BUILD)/clean/bench.f) +test=$$run +period_ns=$(ASSERT_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log; then \
			echo "FAIL eco-assert-mutants: run $$run fails on the revision (status $$status), see $$log"; exit 1; \
		elif grep -q $(foreach mutant,$(ECO_MUTANTS),-e "$($(mutant)_MESSAGE)") $$log; then \
			echo "FAIL eco-assert-mutants: a mutant's message shows on the revision in run $$run, see $$log"; exit 1; \
		fi; \
		echo "PASS eco-assert-mutants: run $$run passes on the revision"; \
	done

define eco_assert_mutant
eco-assert-mutant-$(1): eco-sources
	$(call eco_mutant_copy,$(1),patch)
	@log=$(ECO_MUTANT_BUILD)/$(1)/$($(1)_RUN).log; \
	$(call XSIM,$(ASSERT_TOP),$(ECO_MUTANT_BUILD)/$(1)/bench.f) +test=$($(1)_RUN) +period_ns=$(ASSERT_PERIOD_NS) > $$$$log 2>&1; \
	status=$$$$?; \
	if [ $$$$status -eq 0 ] && grep -q "^BENCH PASS" $$$$log; then \
		echo "FAIL eco-assert-mutants: $(1) passes run $($(1)_RUN), see $$$$log"; exit 1; \
	elif ! grep -q "$($(1)_MESSAGE)" $$$$log; then \
		echo "FAIL eco-assert-mutants: $(1) fails run $($(1)_RUN) without '$($(1)_MESSAGE)', see $$$$log"; exit 1; \
	else \
		echo "PASS eco-assert-mutants: $(1) fails run $($(1)_RUN) with '$($(1)_MESSAGE)'"; \
	fi
endef
$(foreach mutant,$(ECO_MUTANTS),$(eval $(call eco_assert_mutant,$(mutant))))

define eco_missed_mutant
eco-assert-mutant-$(1): eco-sources
	$(call eco_mutant_copy,$(1),patch)
	@for run in $($(1)_RUN); do \
		log=$(ECO_MUTANT_BUILD)/$(1)/$$$$run.log; \
		$(call XSIM,$(ASSERT_TOP),$(ECO_MUTANT_BUILD)/$(1)/bench.f) +test=$$$$run +period_ns=$(ASSERT_PERIOD_NS) > $$$$log 2>&1; \
		if grep -q "^BENCH PASS" $$$$log; then \
			echo "MISS eco-assert-mutants: $(1) passes run $$$$run, because $($(1)_REASON)"; \
		else \
			echo "NOTE eco-assert-mutants: $(1), listed as missed, fails run $$$$run: $$$$(grep -m1 'BENCH FAIL' $$$$log)"; \
		fi; \
	done
endef
$(foreach mutant,$(ECO_MUTANTS_MISSED),$(eval $(call eco_missed_mutant,$(mutant))))

# revision bench in the four-state simulator
# Every run is made at 24 engines on a copy of the patched sources, and passes only with its BENCH
# PASS line and a zero exit.
ECO_XSIM_BUILD ?= $(ECO_ROOT)/bench_xsim
ECO_XSIM_RUNS = $(shell python3 -c 'import json, sys; print(" ".join(a.split()[0].replace("+test=", "") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO_DESIGN))
.PHONY: eco-bench-xsim
eco-bench-xsim: eco-sources
	$(call eco_mutant_copy,bench_xsim_src,)
	@rm -rf $(ECO_XSIM_BUILD) && mv $(ECO_MUTANT_BUILD)/bench_xsim_src $(ECO_XSIM_BUILD)
	@sed -i 's#$(ECO_MUTANT_BUILD)/bench_xsim_src/#$(ECO_XSIM_BUILD)/#' $(ECO_XSIM_BUILD)/bench.f
	@runs="$(ECO_XSIM_RUNS)"; [ -n "$$runs" ] || { echo "FAIL eco-bench-xsim: no runs in $(ECO_DESIGN)"; exit 1; }; \
	status=0; \
	for run in $$runs; do \
		log=$(ECO_XSIM_BUILD)/$$run.log; start=$$(date +%s); \
		$(call XSIM,$(ASSERT_TOP),$(ECO_XSIM_BUILD)/bench.f) +test=$$run +period_ns=$(ASSERT_PERIOD_NS) > $$log 2>&1; \
		rc=$$?; seconds=$$(( $$(date +%s) - start )); \
		if [ $$rc -eq 0 ] && grep -q "^BENCH PASS" $$log; then \
			echo "PASS eco-bench-xsim: run $$run ($$seconds s)"; \
		else \
			echo "FAIL eco-bench-xsim: run $$run (exit $$rc, $$seconds s), see $$log"; status=1; \
		fi; \
	done; \
	exit $$status
