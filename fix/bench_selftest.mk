# the bench tests of revision 1.4 on the RTL of revision 1.3
# The bench files of fix/tb are built once against the RTL of revision 1.3, and each test runs
# alone. Every test must fail there with the message of the fault that it was written for.
FIX_BENCH_SELFTEST = $(FIX_ROOT)/bench_selftest
FIX_BENCH_SELFTESTS := admit_window admit_release reset_fill_tail reg_late
admit_window_FAULT := fill_admit_o\[0\] high at the first fab edge after the last beat of the page that fills it
admit_release_FAULT := fill_admit_o [0-9a-f]* admits die [0-9]*, which the rule refused for 128 fab cycles
reset_fill_tail_FAULT := core cycles after the last beat of page [0-9]* of die [0-9]*: TAG_ERRORS: 1, expected 0 to 0
reg_late_FAULT := WINDOW written with reg_write_i 2.800 ns late (0008): read 00000002, expected 00000004

.PHONY: fix-bench-selftest
fix-bench-selftest: $(SPARE_DESIGN)
	rm -rf $(FIX_BENCH_SELFTEST) && mkdir -p $(FIX_BENCH_SELFTEST)
	python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
		bench["files"] = ["fix/tb/" + os.path.basename(path) for path in bench["files"]]; \
		bench["plusargs"] = ["+test=" + test for test in sys.argv[2:]]; json.dump(design, sys.stdout, indent=2)' \
		$(SPARE_DESIGN) $(FIX_BENCH_SELFTESTS) > $(FIX_BENCH_SELFTEST)/design.json
	-$(MAKE) --no-print-directory bench-engines BENCH_ENGINES=24 BENCH_DESIGN=$(FIX_BENCH_SELFTEST)/design.json \
		BENCH_INCLUDE="fix/tb $(SPARE_SRC)/rtl" BENCH_ENGINES_DIR=$(FIX_BENCH_SELFTEST)/bench \
		> $(FIX_BENCH_SELFTEST)/bench.log 2>&1
	@status=0; \
	$(foreach test,$(FIX_BENCH_SELFTESTS), \
		log=$(FIX_BENCH_SELFTEST)/bench/$(test).log; \
		if [ ! -s $$log ]; then \
			echo "FAIL fix-bench-selftest: $(test) did not run, see $(FIX_BENCH_SELFTEST)/bench.log"; status=1; \
		elif ! grep -q "^BENCH FAIL" $$log || grep -q "^BENCH PASS" $$log; then \
			echo "FAIL fix-bench-selftest: $(test) passes on the RTL of revision 1.3, see $$log"; status=1; \
		elif grep -q "$($(test)_FAULT)" $$log; then \
			echo "PASS fix-bench-selftest: $(test) fails with '$$(grep -m 1 "$($(test)_FAULT)" $$log | sed "s/^BENCH FAIL //")'"; \
		else \
			echo "FAIL fix-bench-selftest: $(test) fails without '$($(test)_FAULT)', see $$log"; status=1; \
		fi;) \
	exit $$status
