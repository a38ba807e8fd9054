# Revision 1.1: the channel hold, as patches to copies of the released RTL and testbench
#
# The released rtl/ and tb/ stay as they are. eco-sources copies them under build/eco/src, applies
# eco/rtl.patch and eco/tb.patch, and writes the design file of the revision. It is redone when the
# content of the released sources, the patches or the run list changes.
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
