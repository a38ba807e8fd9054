# bench at a reduced engine count
# The bench is built as the sign-off bench check builds it, but with the engine count given to the
# top and with the project's own cell models. Every run of design.json, or those named in
# BENCH_ENGINES_TESTS, must end in BENCH PASS. BENCH_ENGINES_ARGS is added to every run.
BENCH_ENGINES ?= 12
BENCH_ENGINES_DIR ?= build/eng/bench_$(BENCH_ENGINES)
BENCH_ENGINES_SEED ?= 1
BENCH_ENGINES_TESTS ?=
BENCH_ENGINES_ARGS ?=
BENCH_DESIGN ?= design.json
BENCH_INCLUDE ?= tb rtl
BENCH_FILES = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $(BENCH_DESIGN))
BENCH_PERIOD_NS := 0.9009
BENCH_ENGINES_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)

.PHONY: bench-12 bench-23 bench-engines bench-all-engines
bench-12: bench-engines

# 23 engines leave one channel with a two-die engine beside four engines of one die
bench-23:
	$(MAKE) bench-engines BENCH_ENGINES=23

bench-engines:
	@rm -rf $(BENCH_ENGINES_DIR) && mkdir -p $(BENCH_ENGINES_DIR)
	@echo "$(or $(BENCH_ENGINES_COMMIT),unknown)$(if $(shell git status --porcelain -- $(filter-out build/%,$(BENCH_FILES)) tb/cells tb/macros design.json eco 2>/dev/null), with local changes)" \
		> $(BENCH_ENGINES_DIR)/commit.txt
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(BENCH_ENGINES_DIR)/obj \
		--cc --main --exe --prefix Vbench --top-module wsq_tb -o bench --x-initial unique --x-assign unique \
		-GN_ENGINES=$(BENCH_ENGINES) -DBENCH_ENGINES $(addprefix -I,$(BENCH_INCLUDE)) tb/cells/*.v tb/macros/*.v $(BENCH_FILES) \
		> $(BENCH_ENGINES_DIR)/build.log 2>&1 || (tail -20 $(BENCH_ENGINES_DIR)/build.log; exit 1)
	$(MAKE) -s -C $(BENCH_ENGINES_DIR)/obj -f Vbench.mk -j $(NUM_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
		> $(BENCH_ENGINES_DIR)/compile.log 2>&1 || (tail -20 $(BENCH_ENGINES_DIR)/compile.log; exit 1)
	@python3 -c 'import json, sys; wanted = sys.argv[2:]; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
		print("\n".join(r for r in runs if not wanted or r.split()[0][len("+test="):] in wanted))' \
		$(BENCH_DESIGN) $(BENCH_ENGINES_TESTS) > $(BENCH_ENGINES_DIR)/runs.txt
	@status=0; \
	while read -r args; do \
		name=$$(echo $$args | sed 's/^+test=//; s/ .*//'); \
		log=$(BENCH_ENGINES_DIR)/$$name.log; \
		$(BENCH_ENGINES_DIR)/obj/bench +verilator+seed+$(BENCH_ENGINES_SEED) $$args \
			+period_ns=$(BENCH_PERIOD_NS) $(BENCH_ENGINES_ARGS) > $$log 2>&1 < /dev/null; \
		code=$$?; \
		last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $$log; then \
			echo "PASS $$args at $(BENCH_ENGINES) engines"; \
		else \
			echo "FAIL $$args at $(BENCH_ENGINES) engines (exit $$code): $$last"; \
			status=1; \
		fi; \
		grep -h "^FIGURE" $$log | sed "s/^/  /"; \
	done < $(BENCH_ENGINES_DIR)/runs.txt; \
	test -s $(BENCH_ENGINES_DIR)/runs.txt || status=1; \
	exit $$status

# every engine count, each in its own folder beside BENCH_ENGINES_DIR, then a table of the counts
# A count whose bench fails does not stop the others. The summary fails on it instead.
BENCH_ENGINES_COUNTS ?= 12 13 14 15 16 17 18 19 20 21 22 23 24
BENCH_ENGINES_ROOT = $(patsubst %/,%,$(dir $(BENCH_ENGINES_DIR)))

bench-all-engines:
	@for count in $(BENCH_ENGINES_COUNTS); do \
		$(MAKE) --no-print-directory bench-engines BENCH_ENGINES=$$count \
			BENCH_ENGINES_DIR=$(BENCH_ENGINES_ROOT)/bench_$$count || echo "bench at $$count engines failed"; \
	done
	python3 scripts/engines_summary.py --out $(BENCH_ENGINES_ROOT)/engines_summary.txt \
		$(foreach count,$(BENCH_ENGINES_COUNTS),$(count)=$(BENCH_ENGINES_ROOT)/bench_$(count))
