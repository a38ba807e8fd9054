CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 4
CHECK_LEFS = $(SC_LEF) $(ADDITIONAL_LEFS)
FINAL_DEF ?= $(BUILD)/final/$(DESIGN_NAME).def

# The tree is measured on the routed layout once it exists, else on the latest clock-tree stage.
CLOCK_DB ?= $(firstword $(wildcard $(FINAL_DEF)) $(lastword $(sort $(wildcard $(BUILD)/4_*.odb))))
CLOCK_MODES = func=$(SDC_FILE_FUNC) shift=$(SDC_FILE_SHIFT)

# the synthesized and final netlists follow the RTL in the reset simulation
RESET_NETLISTS ?= synth=$(NETLIST) final=$(basename $(FINAL_DEF)).v
XSIM_DIR = $(CHECKS_BUILD)/xsim
XSIM_BENCH := wsq_reset_xsim_tb

OWN_CHECKS := check-hold-buffers check-clocks check-vt check-reset-xsim check-openroad-commands
SELFTESTS := selftest-hold-buffers selftest-clocks selftest-vt selftest-reset-xsim selftest-openroad-commands \
	selftest-spare-reach

# The layout scripts and constraints keep to OpenROAD's commands and options. The list is taken from
# the installed OpenROAD at each run; the procedures in ROUTER_PROCS stand in for the rest, and those
# of the sign-off command's SDC helper are what the constraints source.
OPENROAD_COMMANDS := $(CHECKS_BUILD)/openroad_commands.txt
LAYOUT_SCRIPTS := $(sort $(wildcard flow/*.tcl scripts/*.tcl eco/*.tcl lp/flow/*.tcl spare/flow/*.tcl constraints/*.sdc fix/flow/*.tcl fix/constraints/*.sdc))
SDC_HELPER := /opt/signoff/sdc.tcl
CASES := tests/cases/checks

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS) $(SELFTESTS) openroad-commands

own-checks:
	@status=0; \
	for target in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# LEAVE_OUT names cells that the shares are judged without, such as a revision's spare cells
LEAVE_OUT ?=
check-hold-buffers:
	python3 scripts/check_hold_buffers.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) $(foreach pattern,$(LEAVE_OUT),--leave-out '$(pattern)')

check-vt:
	python3 scripts/check_vt.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) $(foreach pattern,$(LEAVE_OUT),--leave-out '$(pattern)')

openroad-commands:
	@mkdir -p $(CHECKS_BUILD)
	OPENROAD_COMMANDS=$(OPENROAD_COMMANDS) openroad -exit -no_splash scripts/openroad_commands.tcl \
		> $(CHECKS_BUILD)/openroad_commands.log 2>&1 || (tail -5 $(CHECKS_BUILD)/openroad_commands.log; exit 1)

check-openroad-commands: openroad-commands
	python3 scripts/check_openroad_commands.py --commands $(OPENROAD_COMMANDS) --allowed-procs $(ROUTER_PROCS) \
		--sourced $(SDC_HELPER) $(LAYOUT_SCRIPTS)

# two sessions side by side, each with half of the threads
check-clocks: NUM_THREADS = $(shell expr $(CHECK_THREADS) / 2)
check-clocks:
	python3 scripts/check_clocks.py --db "$(CLOCK_DB)" $(addprefix --mode ,$(CLOCK_MODES)) \
		--libs $(LIB_FILES) --tool "$(LAYOUT_CMD)" --out $(CHECKS_BUILD)/clocks --jobs 2

check-reset-xsim:
	RTL_SIM='$(call XSIM,$(XSIM_BENCH),$(XSIM_DIR)/rtl.f)' \
	NETLIST_SIM='$(call XSIM_NETLIST,$(XSIM_BENCH),$(XSIM_DIR)/netlist.f)' \
	scripts/reset_xsim.sh $(XSIM_DIR) $(RESET_NETLISTS)

# Each check must fail on its bad case, and say why.
own-checks-selftest:
	@mkdir -p $(CHECKS_BUILD)/selftest; \
	passed=0; failed=0; \
	for target in $(SELFTESTS); do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

expect_failure = mkdir -p $(CHECKS_BUILD)/selftest; if $(2) > $(CHECKS_BUILD)/selftest/$(1).log 2>&1; then \
		echo "FAIL $(1): the check passed its bad case"; exit 1; \
	elif grep -q "$(3)" $(CHECKS_BUILD)/selftest/$(1).log; then \
		echo "PASS $(1): failed with '$(3)'"; \
	else \
		echo "FAIL $(1): no '$(3)' in $(CHECKS_BUILD)/selftest/$(1).log"; exit 1; \
	fi

selftest-hold-buffers:
	@$(call expect_failure,$@,python3 scripts/check_hold_buffers.py --def $(CASES)/hold_share.def --lef $(CHECK_LEFS),FAIL hold buffers: 3 cells)

selftest-openroad-commands: openroad-commands
	@$(call expect_failure,$@,python3 scripts/check_openroad_commands.py --commands $(OPENROAD_COMMANDS) \
		--allowed-procs $(ROUTER_PROCS) --sourced $(SDC_HELPER) $(CASES)/openroad_commands_bad.tcl,FAIL openroad commands: 3 of)

# the wire table of the specification's spare cells, on a wire RC without the signal setting
selftest-spare-reach:
	@$(call expect_failure,$@,python3 doc/spare_reach.py --platform $(CASES)/spare_reach,FAIL spare reach: no signal wire RC)

selftest-vt:
	@$(call expect_failure,$@,python3 scripts/check_vt.py --def $(CASES)/slvt_share.def --lef $(CHECK_LEFS),FAIL slvt: 4 of 10)

selftest-clocks: NUM_THREADS = $(shell expr $(CHECK_THREADS) / 2)
selftest-clocks:
	@$(call expect_failure,$@,python3 scripts/check_clocks.py --db $(CASES)/clock_tree.def \
		--mode func=$(CASES)/clock_tree_func.sdc --mode shift=$(CASES)/clock_tree_shift.sdc --libs $(LIB_FILES) \
		--tool "$(LAYOUT_CMD)" --out $(CHECKS_BUILD)/selftest/clocks --jobs 2,FAIL func SS core_clk: skew)

selftest-reset-xsim:
	@$(call expect_failure,$@,RESET_XSIM_DESIGN=$(CASES)/wsq_unreset.sv \
		RTL_SIM='$(call XSIM,$(XSIM_BENCH),$(CHECKS_BUILD)/selftest/xsim/rtl.f)' \
		scripts/reset_xsim.sh $(CHECKS_BUILD)/selftest/xsim,reg_ack_o unknown)
