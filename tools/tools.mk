# synthesis
SYNTH_CMD = gatesyn tools/synth.tcl

# place and route
LAYOUT_CMD = laypnr -exit -no_splash -threads $(NUM_THREADS)

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# procedures that stand in for laypnr's commands and options that OpenROAD lacks; every layout
# script sources this file (see README.rst, Commands beyond OpenROAD)
export ROUTER_PROCS := $(CURDIR)/tools/router_procs.tcl

# messages that the makefile looks for in the logs
# gatesyn's summary of cells, area and clock
SYNTH_SUMMARY_MESSAGE := FLOW-040
# laypnr's words for a constraint that matches nothing; STA-3526 only says that the fast and
# typical cells are not the ones that instances link to
LAYOUT_UNMATCHED_MESSAGES := not found|is dropped|names nothing|does nothing
LAYOUT_IGNORED_MESSAGE := STA-3526

# equivalence of the synthesized netlist with the RTL
# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real
# build folder with its inputs one level below. The reference holds x where the RTL leaves a value
# open (a constant x, an index past the end of an array), hence golden_x: dont_care.
EQUIV_CLOCKS := core_clk, fab_clk, chan_clk, reg_clk, scan_clk

# the reference takes the engine count that synthesis took from the environment
REF_ENGINES = $(if $(N_ENGINES),-G N_ENGINES=$(N_ENGINES))
equiv: $(NETLIST)
	@mkdir -p $(LOG)
	rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv/in
	cp $(NETLIST) $(BUILD)/equiv/in/net.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/in/stages
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES)) --threads $(NUM_THREADS) $(REF_ENGINES) \
		--findings $(BUILD)/equiv/in/findings.txt -o $(BUILD)/equiv/in/ref.v $(RTL_FILES) > $(LOG)/equiv_ref.log 2>&1
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $(DESIGN_NAME)" "verilog_design2_top: $(DESIGN_NAME)" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(LIB_FILES)))]" \
		"mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock: [$(EQUIV_CLOCKS)]" \
		"control_rule: off" "hints: ['in/stages']" "budget_wall_s: 900" "report_json: report.json" \
		> $(BUILD)/equiv/job.yaml
	cd $$(readlink -f $(BUILD))/equiv && eqcheck --config job.yaml > $(CURDIR)/$(LOG)/equiv.log 2>&1 || (tail -3 $(CURDIR)/$(LOG)/equiv.log; exit 1)
	@grep -h "Verdict" $(LOG)/equiv.log

# four-state simulation of a bench, given its top and a file list
XSIM = poppy sim --threads 2 --top $(1) -f $(2)
XSIM_NETLIST = $(XSIM) -nospecify

# scan shift simulation of a netlist; the script fills in the file list and the top
export SCAN_SIM_CMD = poppy sim -nospecify --threads 4 -f {files} --top {top}

# equivalence of the last netlist of the flow with the RTL
# Scan is held off by scan_en_i = 0, and scan_out_o, whose gates take a tie in the RTL and the
# chains' last flops in the layout, is taken off both designs.
equiv-final: $(BUILD)/final/$(DESIGN_NAME).v
	@mkdir -p $(LOG)
	rm -rf $(BUILD)/equiv_final && mkdir -p $(BUILD)/equiv_final/in
	python3 scripts/drop_ports.py scan_out_o < $< > $(BUILD)/equiv_final/in/net.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv_final/in/stages
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES)) --threads $(NUM_THREADS) $(REF_ENGINES) --remove-port scan_out_o \
		--findings $(BUILD)/equiv_final/in/findings.txt -o $(BUILD)/equiv_final/in/ref.v $(RTL_FILES) > $(LOG)/equiv_final_ref.log 2>&1
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $(DESIGN_NAME)" "verilog_design2_top: $(DESIGN_NAME)" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(LIB_FILES)))]" \
		"mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock: [$(EQUIV_CLOCKS)]" \
		"constants: {scan_en_i: 0}" "control_rule: off" "hints: ['in/stages']" "budget_wall_s: 1800" \
		"report_json: report.json" > $(BUILD)/equiv_final/job.yaml
	cd $$(readlink -f $(BUILD))/equiv_final && eqcheck --config job.yaml > $(CURDIR)/$(LOG)/equiv_final.log 2>&1 || (tail -3 $(CURDIR)/$(LOG)/equiv_final.log; exit 1)
	@grep -h "Verdict" $(LOG)/equiv_final.log

# equivalence of the synthesized netlist with an earlier one, register by register
# REFERENCE_NETLIST names the earlier netlist, for example one kept from the commit before a change.
equiv-netlists: $(NETLIST)
	@test -f "$(REFERENCE_NETLIST)" || (echo "equiv-netlists: REFERENCE_NETLIST must name a netlist"; exit 1)
	@mkdir -p $(LOG)
	rm -rf $(BUILD)/equiv_netlists && mkdir -p $(BUILD)/equiv_netlists/in
	cp $(REFERENCE_NETLIST) $(BUILD)/equiv_netlists/in/reference.v
	cp $(NETLIST) $(BUILD)/equiv_netlists/in/net.v
	printf '%s\n' "input_paths: [in/reference.v, in/net.v]" \
		"verilog_design1_top: $(DESIGN_NAME)" "verilog_design2_top: $(DESIGN_NAME)" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(LIB_FILES)))]" \
		"mode: strict" "registers: paired" "clock: [$(EQUIV_CLOCKS)]" "control_rule: off" \
		"budget_wall_s: 900" "report_json: report.json" > $(BUILD)/equiv_netlists/job.yaml
	cd $$(readlink -f $(BUILD))/equiv_netlists && eqcheck --config job.yaml > $(CURDIR)/$(LOG)/equiv_netlists.log 2>&1 || (tail -3 $(CURDIR)/$(LOG)/equiv_netlists.log; exit 1)
	@grep -h "Verdict" $(LOG)/equiv_netlists.log

# proofs of surviving mutants, where present
-include tools/proofs.mk

# revision 1.1: the revision's synthesized netlist against the patched RTL, as equiv does for the
# release, in the revision's build folder
eco-equiv: eco-synth
	$(MAKE) --no-print-directory equiv BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)" -o $(ECO_NETLIST) -o $(ECO_FLOW)/synth.sum

# a netlist of the revision with scan (the patched start netlist, or the final netlist of the revised
# layout) against the revision's synthesized netlist, register by register, with scan enable held
# low, scan_out_o taken off both and the lockup latches, which feed only scan inputs, tied low.
# With eco-equiv this proves the netlist against the patched RTL.
define eco_equiv_netlist
	rm -rf $(2) && mkdir -p $(2)/in
	python3 scripts/drop_ports.py scan_out_o < $(1) | python3 scripts/tie_lockups.py > $(2)/in/net.v
	python3 scripts/drop_ports.py scan_out_o < $(ECO_NETLIST) > $(2)/in/reference.v
	printf '%s\n' "input_paths: [in/reference.v, in/net.v]" \
		"verilog_design1_top: $(DESIGN_NAME)" "verilog_design2_top: $(DESIGN_NAME)" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(LIB_FILES)))]" \
		"mode: strict" "registers: paired" "clock: [$(EQUIV_CLOCKS)]" "constants: {scan_en_i: 0}" \
		"control_rule: off" "budget_wall_s: 900" "report_json: report.json" > $(2)/job.yaml
	dir=$$(readlink -f $(2)); cd $$dir && eqcheck --config job.yaml > $$dir.log 2>&1 || (tail -3 $$dir.log; exit 1)
	@grep -h "Verdict" $(2).log
endef

# the patched start netlist: the difference is taken only with this proof
eco-diff-proof: eco-diff
	$(call eco_equiv_netlist,$(ECO_DIFF)/patched.v,$(ECO_DIFF)/proof)

# the final netlist of the revised layout
eco-equiv-final: eco-final eco-synth
	$(call eco_equiv_netlist,$(ECO_FINAL)/$(DESIGN_NAME).v,$(ECO_FLOW)/equiv_final)
