# grant to channel FIFO latency of the delivered revision
# The reload latency unit test is built on the RTL list of the revision's design.json.
LATENCY_REVISION ?= 1.4
LATENCY_DESIGN ?= $(FIX_DESIGN)
LATENCY_BUILD ?= build/latency
LATENCY_TEST = FLOW_HOME=$(FLOW_HOME) bash tests/unit/run_latency.sh

# the specification's bound (Targets): bank grant to the corrected word in a channel FIFO, in core
# cycles without contention
LATENCY_LIMIT := 7

.PHONY: check-latency selftest-latency
check-latency: fix-sources
	@$(LATENCY_TEST) $(LATENCY_DESIGN) $(LATENCY_BUILD) $(LATENCY_LIMIT) $(LATENCY_REVISION)

# the same run judged against 5 cycles, and the revision with no word reaching the channel FIFO
LATENCY_NO_WRITE := $(LATENCY_BUILD)/selftest/no_write
LATENCY_TREE = $(patsubst %/,%,$(dir $(LATENCY_DESIGN)))
selftest-latency: fix-sources
	@$(call expect_failure,$@-limit,$(LATENCY_TEST) $(LATENCY_DESIGN) $(LATENCY_BUILD)/selftest/limit 5 \
		$(LATENCY_REVISION),FAIL latency: grant to channel FIFO [0-9]* core cycles (limit 5))
	@rm -rf $(LATENCY_NO_WRITE) && mkdir -p $(LATENCY_NO_WRITE)
	@cp -r $(LATENCY_TREE)/rtl $(LATENCY_TREE)/tb $(LATENCY_NO_WRITE)/
	@patch -s -p1 -d $(LATENCY_NO_WRITE) < tests/cases/latency/no_write.patch || \
		{ echo "FAIL $@: tests/cases/latency/no_write.patch does not apply"; exit 1; }
	@sed 's#"$(LATENCY_TREE)/#"$(LATENCY_NO_WRITE)/#g' $(LATENCY_DESIGN) > $(LATENCY_NO_WRITE)/design.json
	@$(call expect_failure,$@-no-write,$(LATENCY_TEST) $(LATENCY_NO_WRITE)/design.json $(LATENCY_NO_WRITE)/build \
		$(LATENCY_LIMIT) $(LATENCY_REVISION),FAIL latency: grant to channel FIFO not measured$(comma) no figure)
SELFTESTS += selftest-latency
