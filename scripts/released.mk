# sources and make settings of the released revisions
# The file may be read twice (included by the makefile and named with -f by the script), so it
# is guarded.
ifndef RELEASED_MK
RELEASED_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
RELEASED_LIST := signoff/released_sources.list
RELEASED_MANIFEST := signoff/released_sources.txt
RELEASED_SOURCES = python3 scripts/released_sources.py

.PHONY: check-released-sources released-sources-manifest selftest-released-sources
check-released-sources:
	@$(RELEASED_SOURCES) check $(RELEASED_MANIFEST)

released-sources-manifest:
	@$(RELEASED_SOURCES) write --list $(RELEASED_LIST) --out $(RELEASED_MANIFEST)

selftest-released-sources:
	@$(call expect_failure,$@,$(RELEASED_SOURCES) check tests/cases/released/wrong_sum.txt,FAIL released sources 1.1: flow/final.tcl differs from 8590041)
SELFTESTS += selftest-released-sources

# settings as a stage of each revision sees them; the script names them in RELEASED_NAMES
# Revision 1.1 runs its stages in this make, revision 1.2 in the sub-make of its stages.
released_print = $(foreach name,$(RELEASED_NAMES),$(info setting $(name)=$(strip $($(name)))))
.PHONY: released-settings released-settings-1.0.1 released-settings-1.1 released-settings-1.2
released-settings released-settings-1.0.1:
	@: $(released_print)
released-settings-1.1: eco-sources
	@: $(released_print)
released-settings-1.2: lp-sources
	@$(LP_MAKE) -f $(firstword $(MAKEFILE_LIST)) -f $(RELEASED_MK) released-settings
endif
