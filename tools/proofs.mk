# equivalence of surviving scan-output mutants with the RTL, module by module
# The reference of the unchanged module and that of a patched copy go to eqcheck. Every instance in
# wsq ties chain_i to 0, so the proof holds it there (--const). The -ports targets leave chain_i
# free and must find the difference that the mutant shows at the module's own ports.
SURVIVOR_BUILD ?= build/mut/survivors
SCAN_OUT_SURVIVORS := d1_22 d2_22 d3_21
SCAN_OUT_LIBS = $(addprefix --lib ,$(LIB_FILES))

d1_22_EQUIV_PATCH := formal/survivors/d1_22.patch
d2_22_EQUIV_PATCH := formal/survivors/d2_22.patch
d3_21_EQUIV_PATCH := formal/survivors/d3_21.patch

# a mutant that the testbench catches, which the held proof must refuse
scan_out_chain_high_EQUIV_PATCH := tests/cases/mutants/scan_out_chain_high.patch
scan_out_chain_high_EQUIV_EXIT := 1

SCAN_OUT_TARGETS := $(addprefix survivor-equiv-,$(SCAN_OUT_SURVIVORS) scan_out_chain_high) \
	$(addprefix survivor-equiv-,$(addsuffix -ports,$(SCAN_OUT_SURVIVORS)))
.PHONY: survivors-equiv $(SCAN_OUT_TARGETS)
survivors-equiv: $(SCAN_OUT_TARGETS)

# name, patch, expected exit, extra options
define scan_out_equiv
survivor-equiv-$(1):
	@rm -rf $(SURVIVOR_BUILD)/equiv_$(1) && mkdir -p $(SURVIVOR_BUILD)/equiv_$(1)/in $(SURVIVOR_BUILD)/equiv_$(1)/gate
	@cp -r rtl $(SURVIVOR_BUILD)/equiv_$(1)/gate/rtl
	@patch -s -p1 -d $(SURVIVOR_BUILD)/equiv_$(1)/gate < $(2) || (echo "FAIL survivor-equiv-$(1): $(2) does not apply"; exit 1)
	@TMPDIR=/tmp gatesyn ref --top wsq_scan_out $(SCAN_OUT_LIBS) -o $(SURVIVOR_BUILD)/equiv_$(1)/in/golden.v \
		rtl/wsq_scan_out.sv > $(SURVIVOR_BUILD)/equiv_$(1)/golden.log 2>&1
	@TMPDIR=/tmp gatesyn ref --top wsq_scan_out $(SCAN_OUT_LIBS) -o $(SURVIVOR_BUILD)/equiv_$(1)/in/candidate.v \
		$(SURVIVOR_BUILD)/equiv_$(1)/gate/rtl/wsq_scan_out.sv > $(SURVIVOR_BUILD)/equiv_$(1)/candidate.log 2>&1
	@cd $$$$(readlink -f $(SURVIVOR_BUILD)/equiv_$(1)) && eqcheck in/golden.v in/candidate.v --top wsq_scan_out \
		$(SCAN_OUT_LIBS) $(4) --report report.json > eqcheck.log 2>&1; \
	status=$$$$?; \
	sed -n '/^[A-Z-]* (mode/p;/first difference/p' eqcheck.log; \
	if [ $$$$status -eq $(3) ]; then \
		echo "PASS survivor-equiv-$(1): eqcheck exit $$$$status, as expected"; \
	else \
		echo "FAIL survivor-equiv-$(1): eqcheck exit $$$$status, expected $(3), see $(SURVIVOR_BUILD)/equiv_$(1)/eqcheck.log"; \
		exit 1; \
	fi
endef

$(foreach name,$(SCAN_OUT_SURVIVORS) scan_out_chain_high, \
	$(eval $(call scan_out_equiv,$(name),$($(name)_EQUIV_PATCH),$(or $($(name)_EQUIV_EXIT),0),--const chain_i=0)))
$(foreach name,$(SCAN_OUT_SURVIVORS), \
	$(eval $(call scan_out_equiv,$(name)-ports,$($(name)_EQUIV_PATCH),1,)))
