ASSERT_BUILD ?= build/bench
ASSERT_PERIOD_NS ?= 0.9009
ASSERT_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
ASSERT_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ASSERT_MODELS := $(sort $(wildcard tb/cells/*.v)) tb/macros/fakeram7_2048x39.v tb/macros/fakeram7_64x28.v

# mutants of the assertions and scan checks: each patch, the run that must catch it, and the message
ASSERT_MUTANTS := double_grant bank_collision
double_grant_RUN := workload
double_grant_MESSAGE := pass select granted more than one engine in a cycle
bank_collision_RUN := workload
bank_collision_MESSAGE := read for reload and written by a fill in the same cycle
ASSERT_MUTANTS += scan_enable scan_clock
scan_enable_RUN := scan
scan_enable_MESSAGE := enabled an SRAM in scan mode
scan_clock_RUN := scan
scan_clock_MESSAGE := scan mode after reset

# mutants that the port checks of the testbench catch
ASSERT_MUTANTS += d2_4_resume_die1 d2_102_flush_die2 d2_93_string_wordline0 d2_24_tail_early
d2_4_resume_die1_RUN := halts
d2_4_resume_die1_MESSAGE := after the resume of die 1,
d2_102_flush_die2_RUN := failure
d2_102_flush_die2_MESSAGE := HALTED(2) after the flush of die 8
d2_93_string_wordline0_RUN := failure
d2_93_string_wordline0_MESSAGE := die 19 delivers C0 where C1 is due
d2_24_tail_early_RUN := failure
d2_24_tail_early_MESSAGE := die 22 delivers

# survivors of the mutant draws with seeds 2 and 3, each caught by a bench case
ASSERT_MUTANTS += d2_9_older_row d2_25_inject_bit_a d3_91_done_die_5 d3_93_reserve_die_10 d3_97_same_cycle_age
d2_9_older_row_RUN := halts
d2_9_older_row_MESSAGE := delivered where word\|: data [0-9a-f]*, expected\|without the first-beat flag
d2_25_inject_bit_a_RUN := failure
d2_25_inject_bit_a_MESSAGE := uncorrectable flag 1, expected 0
d3_91_done_die_5_RUN := halts
d3_91_done_die_5_MESSAGE := die 5 starts M0 before the status of C0
d3_93_reserve_die_10_RUN := halts
d3_93_reserve_die_10_MESSAGE := expected 000400 from the held pages
d3_97_same_cycle_age_RUN := reset_chan
d3_97_same_cycle_age_MESSAGE := die 17 led channel 2 after the reset

.PHONY: assert-mutants $(addprefix assert-mutant-,clean $(ASSERT_MUTANTS))

# The unchanged RTL must pass every run that a mutant is checked with, and show no message.
assert-mutants: assert-mutant-clean $(addprefix assert-mutant-,$(ASSERT_MUTANTS))
	@echo "assert-mutants: $(words $(ASSERT_MUTANTS)) mutants caught by their checks"

assert-mutant-clean:
	@rm -rf $(ASSERT_BUILD)/clean && mkdir -p $(ASSERT_BUILD)/clean
	@printf '%s\n' --timescale 1ns/1ps $(RTL_FILES) $(ASSERT_MODELS) $(ASSERT_BENCH_FILES) > $(ASSERT_BUILD)/clean/bench.f
	@for run in $(sort $(foreach mutant,$(ASSERT_MUTANTS),$($(mutant)_RUN))); do \
		log=$(ASSERT_BUILD)/clean/$$run.log; \
		$(call XSIM,$(ASSERT_TOP),$(ASSERT_BUILD)/clean/bench.f) +test=$$run +period_ns=$(ASSERT_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log; then \
			echo "FAIL assert-mutants: run $$run fails on the unchanged RTL (status $$status), see $$log"; exit 1; \
		elif grep -q $(foreach mutant,$(ASSERT_MUTANTS),-e "$($(mutant)_MESSAGE)") $$log; then \
			echo "FAIL assert-mutants: an assertion fired on the unchanged RTL in run $$run, see $$log"; exit 1; \
		fi; \
		echo "PASS assert-mutants: run $$run passes on the unchanged RTL"; \
	done

define assert_mutant
assert-mutant-$(1):
	@rm -rf $(ASSERT_BUILD)/$(1) && mkdir -p $(ASSERT_BUILD)/$(1)
	@cp -r rtl $(ASSERT_BUILD)/$(1)/rtl
	@patch -s -p1 -d $(ASSERT_BUILD)/$(1) < tests/cases/mutants/$(1).patch || \
		(echo "FAIL assert-mutants: tests/cases/mutants/$(1).patch does not apply"; exit 1)
	@printf '%s\n' --timescale 1ns/1ps $(addprefix $(ASSERT_BUILD)/$(1)/,$(RTL_FILES)) $(ASSERT_MODELS) $(ASSERT_BENCH_FILES) \
		> $(ASSERT_BUILD)/$(1)/bench.f
	@log=$(ASSERT_BUILD)/$(1)/$($(1)_RUN).log; \
	$(call XSIM,$(ASSERT_TOP),$(ASSERT_BUILD)/$(1)/bench.f) +test=$($(1)_RUN) +period_ns=$(ASSERT_PERIOD_NS) > $$$$log 2>&1; \
	status=$$$$?; \
	if [ $$$$status -eq 0 ] && grep -q "^BENCH PASS" $$$$log; then \
		echo "FAIL assert-mutants: $(1) passes run $($(1)_RUN), see $$$$log"; exit 1; \
	elif ! grep -q "$($(1)_MESSAGE)" $$$$log; then \
		echo "FAIL assert-mutants: $(1) fails run $($(1)_RUN) without '$($(1)_MESSAGE)', see $$$$log"; exit 1; \
	else \
		echo "PASS assert-mutants: $(1) fails run $($(1)_RUN) with '$($(1)_MESSAGE)'"; \
	fi
endef
$(foreach mutant,$(ASSERT_MUTANTS),$(eval $(call assert_mutant,$(mutant))))
