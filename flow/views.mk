# hand-off views
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_FILES := $(DESIGN_NAME).gds $(DESIGN_NAME).lef $(DESIGN_NAME).v $(DESIGN_NAME)_pin_order.txt \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(corner).lib $(DESIGN_NAME)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(DESIGN_NAME)_$(mode).sdc)
VIEW_CHECK = python3 scripts/check_views.py --tool "$(LAYOUT_CMD)" --tech-lef $(TECH_LEF) --libs $(LIB_FILES_SS) \
	--def $(FINAL)/$(DESIGN_NAME).def --pins flow/pin_order.txt --settings flow/settings.tcl \
	--corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --design $(DESIGN_NAME) $(addprefix --expect ,$(VIEW_FILES))

.PHONY: views-selftest

# One session for each corner, so that no corner's delays leak into another's model.
views: $(FINAL)/$(DESIGN_NAME).gds flow/views.tcl flow/views_sdc.tcl
	rm -rf $(VIEWS) && mkdir -p $(VIEWS) $(BUILD)/reports
	grep -v set_driving_cell $(SDC_FILE_FUNC) > $(BUILD)/view_func.sdc
	for corner in $(VIEW_CORNERS); do \
		CORNER=$$corner VIEWS=$(VIEWS) VIEW_SDC=$(BUILD)/view_func.sdc \
			$(LAYOUT_CMD) -log $(LOG)/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
		MODE=$$mode VIEWS=$(VIEWS) $(LAYOUT_CMD) -log $(LOG)/views_sdc_$$mode.log flow/views_sdc.tcl > /dev/null || exit 1; \
	done
	cp $(FINAL)/$(DESIGN_NAME).gds $(FINAL)/$(DESIGN_NAME).v $(VIEWS)/
	cp flow/pin_order.txt $(VIEWS)/$(DESIGN_NAME)_pin_order.txt
	$(VIEW_CHECK) --views $(VIEWS) --out $(BUILD)/view_check
	@ls -l $(VIEWS)

# The check must fail on a Liberty that is cut off in the middle of its cell.
SELFTEST_VIEWS := $(BUILD)/view_selftest
views-selftest:
	rm -rf $(SELFTEST_VIEWS) && mkdir -p $(SELFTEST_VIEWS)/views
	for file in $(VIEW_FILES); do ln -s $(abspath $(VIEWS))/$$file $(SELFTEST_VIEWS)/views/$$file; done
	rm $(SELFTEST_VIEWS)/views/$(DESIGN_NAME)_tt.lib
	head -c 200000 $(VIEWS)/$(DESIGN_NAME)_tt.lib > $(SELFTEST_VIEWS)/views/$(DESIGN_NAME)_tt.lib
	@if $(VIEW_CHECK) --views $(SELFTEST_VIEWS)/views --out $(SELFTEST_VIEWS)/check > $(SELFTEST_VIEWS)/check.log 2>&1; then \
		echo "FAIL views-selftest: the check passed a truncated Liberty"; exit 1; fi
	@grep FAIL $(SELFTEST_VIEWS)/check.log
	@echo "PASS views-selftest: the check failed on the truncated Liberty"
