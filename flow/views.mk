# hand-off views
VIEWS := $(BUILD)/views
views: $(FINAL)/$(DESIGN_NAME).gds flow/views.tcl
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	grep -v set_driving_cell $(SDC_FILE_FUNC) > $(VIEWS)/view.sdc
	for corner in ss tt ff; do \
		CORNER=$$corner VIEWS=$(VIEWS) VIEW_SDC=$(VIEWS)/view.sdc \
			$(LAYOUT_CMD) -log $(LOG)/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done
	rm $(VIEWS)/view.sdc
	cp $(FINAL)/$(DESIGN_NAME).gds $(FINAL)/$(DESIGN_NAME).v $(VIEWS)/
	cp $(SDC_FILE_FUNC) $(VIEWS)/$(DESIGN_NAME)_func.sdc
	cp $(SDC_FILE_SHIFT) $(VIEWS)/$(DESIGN_NAME)_shift.sdc
	cp flow/pin_order.txt $(VIEWS)/$(DESIGN_NAME)_pin_order.txt
	ls $(VIEWS)
