# SRAM enable duties in the sign-off window of the workload run
# The first run prints the windows. The second, with the same seed, must repeat it while the probe
# counts the enabled cycles and clock edges of every SRAM inside them.
LP_DUTY_ROOT = $(LP_ROOT)/duty
LP_DUTY_BENCH = $(LP_DUTY_ROOT)/bench_24
LP_DUTY_PROBE := lp/tb/wsq_lp_duty_probe.sv

.PHONY: lp-duty lp-duty-selftest
lp-duty: lp-sources
	@mkdir -p $(LP_DUTY_ROOT)
	python3 lp/duty.py design $(LP_DESIGN) $(LP_DUTY_PROBE) > $(LP_DUTY_ROOT)/design.json
	$(MAKE) --no-print-directory bench-engines NUM_THREADS=4 BENCH_ENGINES=24 BENCH_ENGINES_TESTS=workload \
		BENCH_DESIGN=$(LP_DUTY_ROOT)/design.json BENCH_INCLUDE="$(LP_SRC)/tb $(LP_SRC)/rtl" BENCH_ENGINES_DIR=$(LP_DUTY_BENCH)
	python3 lp/duty.py windows --period $(BENCH_PERIOD_NS) $(LP_DUTY_BENCH)/workload.log > $(LP_DUTY_ROOT)/windows.txt
	$(LP_DUTY_BENCH)/obj/bench +verilator+seed+$(BENCH_ENGINES_SEED) $$(cat $(LP_DUTY_BENCH)/runs.txt) \
		+period_ns=$(BENCH_PERIOD_NS) $$(cat $(LP_DUTY_ROOT)/windows.txt) > $(LP_DUTY_ROOT)/workload_duty.log 2>&1 < /dev/null || \
		(tail -5 $(LP_DUTY_ROOT)/workload_duty.log; exit 1)
	python3 lp/duty.py report --period $(BENCH_PERIOD_NS) --first $(LP_DUTY_BENCH)/workload.log \
		$(LP_DUTY_ROOT)/workload_duty.log > $(LP_DUTY_ROOT)/duty.txt || (cat $(LP_DUTY_ROOT)/duty.txt; exit 1)
	@cat $(LP_DUTY_ROOT)/duty.txt

LP_DUTY_CASES := tests/cases/lp
lp-duty-selftest:
	@python3 lp/duty.py report --period 0.9009 --first $(LP_DUTY_CASES)/duty_first.log $(LP_DUTY_CASES)/duty_pass.log \
		> /dev/null || (echo "FAIL lp-duty-selftest: the report failed its good case"; exit 1)
	@$(call expect_failure,$@,python3 lp/duty.py report --period 0.9009 --first $(LP_DUTY_CASES)/duty_first.log \
		$(LP_DUTY_CASES)/duty_missing_line.log,FAIL duty: .* no DUTY line for 1 SRAMs)
