SPARE_FLOW ?= build/spare/flow
SPARE_GROUPS ?= 112
# the specification's reach of a spare group, from its BUFx4 at SS (Spare cells, Grid and reach)
SPARE_BOUND ?= 26.4
# the revision byte that the identifier's tie pairs give
SPARE_REVISION ?= 0x01
SPARE_STAGE_DEFS ?= $(wildcard $(addprefix $(SPARE_FLOW)/,2_3_scan.def 3_1_global.def 3_2_stitch.def 3_place.def \
	4_1_cts.def 4_2_hold.def 5_1_grt.def 5_2_route.def 5_3_eco.def final/$(DESIGN_NAME).def))
SPARE_CASES := tests/cases/spare

.PHONY: spare-check-netlist spare-check-layout spare-check-stages selftest-spares

spare-check-netlist:
	python3 scripts/check_spares.py --netlist $(SPARE_FLOW)/synth/$(DESIGN_NAME).v --groups $(SPARE_GROUPS) \
		--revision $(SPARE_REVISION)

spare-check-layout:
	python3 scripts/check_spares.py --def $(SPARE_FLOW)/final/$(DESIGN_NAME).def --lef $(CHECK_LEFS) \
		--groups $(SPARE_GROUPS) --bound $(SPARE_BOUND) \
		--revision $(SPARE_REVISION)

spare-check-stages:
	python3 scripts/check_spares.py --stages $(if $(SPARE_STAGE_DEFS),$(SPARE_STAGE_DEFS),$(SPARE_FLOW)/2_3_scan.def) \
		--lef $(CHECK_LEFS) --groups $(SPARE_GROUPS)

# the good case first, so that the bad one is seen to fail for its own fault
selftest-spares:
	@mkdir -p $(CHECKS_BUILD)/selftest; python3 scripts/check_spares.py --def $(SPARE_CASES)/groups.def \
		--lef $(CHECK_LEFS) --groups 2 --bound 40 > $(CHECKS_BUILD)/selftest/spares_good.log 2>&1 || \
		{ echo "FAIL selftest-spares: $(SPARE_CASES)/groups.def does not pass"; exit 1; }
	@$(call expect_failure,$@-layout,python3 scripts/check_spares.py --def $(SPARE_CASES)/tie_moved.def \
		--lef $(CHECK_LEFS) --groups 2 --bound 40,FAIL spares: tie: g_spare\[1\].u_group.u_nand2_0 B on spare_0_tie_hi)
	@$(call expect_failure,$@-revision,python3 scripts/check_spares.py --def $(SPARE_CASES)/groups.def \
		--lef $(CHECK_LEFS) --groups 2 --bound 40 --revision 0x02,FAIL spares: revision bit 0: u_reg_if.u_rev_ties.u_bit0_hi H drives)
	@$(call expect_failure,$@-stages,python3 scripts/check_spares.py --stages $(SPARE_CASES)/groups.def \
		$(SPARE_CASES)/tie_moved.def --lef $(CHECK_LEFS) --groups 2,g_spare\[1\].u_group.u_nand2_0 B driven by g_spare\[1\].u_group.u_tie_hi H -> g_spare\[0\].u_group.u_tie_hi H)
	@$(call expect_failure,$@-netlist,python3 scripts/check_spares.py --netlist $(SPARE_CASES)/buf_missing.v \
		--groups 2,FAIL spares: cell: g_spare\[0\].u_group.u_buf missing)

SELFTESTS += selftest-spares
