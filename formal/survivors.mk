SURVIVOR_BUILD ?= build/mut/survivors
SURVIVOR_CELLS := $(sort $(wildcard tb/cells/*.v)) formal/survivors/fakeram7_64x28.v

SURVIVOR_PROOFS :=

# link_wait_q never set: engine 23 in the default draw (95) and engine 9 in seed 3 (96)
ENGINE_LINK_RTL := rtl/wsq_pkg.sv rtl/wsq_clk_gate.sv rtl/wsq_rst_sync.sv rtl/wsq_sram_64x28.sv \
	rtl/wsq_desc_table.sv rtl/wsq_die_engine.sv

SURVIVOR_PROOFS += d1_95_miter d1_95_quiet d3_96_miter d3_96_quiet
d1_95_miter_PATCH := formal/survivors/d1_95.patch
d1_95_miter_PARAMS := ENGINE=23
d1_95_miter_WRAPPER := engine_link_miter
d1_95_miter_TASK := bmc
d1_95_miter_DEPTH := 60
d1_95_quiet_PATCH := formal/survivors/d1_95.patch
d1_95_quiet_PARAMS := ENGINE=23
d1_95_quiet_WRAPPER := engine_link_quiet
d1_95_quiet_TASK := prove
d3_96_miter_PATCH := formal/survivors/d3_96.patch
d3_96_miter_PARAMS := ENGINE=9
d3_96_miter_WRAPPER := engine_link_miter
d3_96_miter_TASK := bmc
d3_96_miter_DEPTH := 60
d3_96_quiet_PATCH := formal/survivors/d3_96.patch
d3_96_quiet_PARAMS := ENGINE=9
d3_96_quiet_WRAPPER := engine_link_quiet
d3_96_quiet_TASK := prove

# the same proof with chan_rst taken straight from the port must fail
SURVIVOR_PROOFS += d1_95_quiet_unsynced
d1_95_quiet_unsynced_PATCH := formal/survivors/d1_95.patch
d1_95_quiet_unsynced_PARAMS := ENGINE=23
d1_95_quiet_unsynced_CONTEXT_FILE := tests/cases/mutants/engine_link_unsynced.sv
d1_95_quiet_unsynced_WRAPPER := engine_link_quiet
d1_95_quiet_unsynced_TASK := prove
d1_95_quiet_unsynced_EXPECT := fail
SURVIVOR_PROOFS += d1_95_miter_unsynced
d1_95_miter_unsynced_PATCH := formal/survivors/d1_95.patch
d1_95_miter_unsynced_PARAMS := ENGINE=23
d1_95_miter_unsynced_CONTEXT_FILE := tests/cases/mutants/engine_link_unsynced.sv
d1_95_miter_unsynced_WRAPPER := engine_link_miter
d1_95_miter_unsynced_TASK := bmc
d1_95_miter_unsynced_DEPTH := 24
d1_95_miter_unsynced_EXPECT := fail

$(foreach proof,$(filter d1_95% d3_96%,$(SURVIVOR_PROOFS)), \
	$(eval $(proof)_CONTEXT := engine_link_context) $(eval $(proof)_RTL := $(ENGINE_LINK_RTL)))

# synchronizers and clock gates at their own ports, where each mutant differs
SURVIVOR_PROOFS += d1_11_ports d3_6_ports d2_19_ports d1_13_ports d2_20_ports d3_20_ports
d1_11_ports_PATCH := formal/survivors/d1_11.patch
d3_6_ports_PATCH := formal/survivors/d1_11.patch
d2_19_ports_PATCH := formal/survivors/d2_19.patch
d1_13_ports_PATCH := formal/survivors/d1_13.patch
d2_20_ports_PATCH := formal/survivors/d2_20.patch
d3_20_ports_PATCH := formal/survivors/d3_20.patch
$(foreach proof,d1_11_ports d3_6_ports d2_19_ports, \
	$(eval $(proof)_CONTEXT := wsq_rst_sync) $(eval $(proof)_RTL := rtl/wsq_rst_sync.sv) \
	$(eval $(proof)_WRAPPER := rst_sync_miter))
d1_13_ports_CONTEXT := wsq_clk_gate
d1_13_ports_RTL := rtl/wsq_clk_gate.sv
d1_13_ports_WRAPPER := clk_gate_miter
$(foreach proof,d2_20_ports d3_20_ports, \
	$(eval $(proof)_CONTEXT := wsq_sync_bit) $(eval $(proof)_RTL := rtl/wsq_sync_bit.sv) \
	$(eval $(proof)_WRAPPER := sync_bit_miter))
$(foreach proof,d1_11_ports d3_6_ports d2_19_ports d1_13_ports d2_20_ports d3_20_ports, \
	$(eval $(proof)_CONTEXT_FILE := rtl) $(eval $(proof)_TASK := bmc) $(eval $(proof)_DEPTH := 12) \
	$(eval $(proof)_EXPECT := fail))

# inverted second stage of a read-pointer synchronizer in a channel FIFO (seed 3, 20)
CHAN_FIFO_RTL := rtl/wsq_clk_gate.sv rtl/wsq_sync_bit.sv rtl/wsq_rst_sync.sv rtl/wsq_chan_fifo.sv

SURVIVOR_PROOFS += d3_20_fifo
d3_20_fifo_PATCH := formal/survivors/d3_20_fifo.patch
d3_20_fifo_CONTEXT := chan_fifo_context
d3_20_fifo_RTL := $(CHAN_FIFO_RTL)
d3_20_fifo_WRAPPER := chan_fifo_miter
d3_20_fifo_TASK := prove

# word 0 of a channel FIFO clocked by the inverted core clock (default draw, 13)
SURVIVOR_PROOFS += d1_13_fifo
d1_13_fifo_PATCH := formal/survivors/d1_13_fifo.patch
d1_13_fifo_CONTEXT := chan_fifo_context
d1_13_fifo_RTL := $(CHAN_FIFO_RTL)
d1_13_fifo_WRAPPER := chan_fifo_credit_miter
d1_13_fifo_TASK := prove
d1_13_fifo_SBY := wrapper_zero
d1_13_fifo_TIMEOUT := 1800

# the same with chan_data_o and chan_tag_o compared only while chan_valid_o is high
SURVIVOR_PROOFS += d1_13_fifo_valid
d1_13_fifo_valid_PATCH := formal/survivors/d1_13_fifo.patch
d1_13_fifo_valid_CONTEXT := chan_fifo_context
d1_13_fifo_valid_RTL := $(CHAN_FIFO_RTL)
d1_13_fifo_valid_WRAPPER := chan_fifo_valid_miter
d1_13_fifo_valid_TASK := prove
d1_13_fifo_valid_SBY := wrapper_zero
d1_13_fifo_valid_TIMEOUT := 1800

# with every synchronizer of the FIFO inverted, the credits and the clear handshake change
SURVIVOR_PROOFS += d3_20_fifo_all
d3_20_fifo_all_PATCH := formal/survivors/d3_20.patch
d3_20_fifo_all_CONTEXT := chan_fifo_context
d3_20_fifo_all_RTL := $(CHAN_FIFO_RTL)
d3_20_fifo_all_WRAPPER := chan_fifo_miter
d3_20_fifo_all_TASK := bmc
d3_20_fifo_all_DEPTH := 24
d3_20_fifo_all_EXPECT := fail

.PHONY: survivors $(addprefix survivor-,$(SURVIVOR_PROOFS))
survivors: $(addprefix survivor-,$(SURVIVOR_PROOFS))

# The context is read twice, from rtl/ as gold and from a patched copy as gate, and both are
# flattened under the wrapper. Registers and memories start at zero, and the wrappers hold the
# resets low through their first steps. A target passes when the result is the expected one.
define survivor_proof
survivor-$(1):
	@rm -rf $(SURVIVOR_BUILD)/$(1) && mkdir -p $(SURVIVOR_BUILD)/$(1)/gate
	@cp -r rtl $(SURVIVOR_BUILD)/$(1)/gate/rtl
	@patch -s -p1 -d $(SURVIVOR_BUILD)/$(1)/gate < $($(1)_PATCH) || \
		(echo "FAIL survivor-$(1): $($(1)_PATCH) does not apply"; exit 1)
	@TMPDIR=/tmp yosys -q -l $(SURVIVOR_BUILD)/$(1)/prep.log -p " \
		read_verilog $(SURVIVOR_CELLS); \
		read_slang --top $($(1)_CONTEXT) $(addprefix -G ,$($(1)_PARAMS)) $($(1)_RTL) $$(call survivor_context,$(1)); \
		hierarchy -top $($(1)_CONTEXT); proc; flatten; rename $($(1)_CONTEXT) gold; design -stash gold; \
		read_verilog $(SURVIVOR_CELLS); \
		read_slang --top $($(1)_CONTEXT) $(addprefix -G ,$($(1)_PARAMS)) $(addprefix $(SURVIVOR_BUILD)/$(1)/gate/,$($(1)_RTL)) \
			$$(call survivor_context,$(1)); \
		hierarchy -top $($(1)_CONTEXT); proc; flatten; rename $($(1)_CONTEXT) gate; design -stash gate; \
		design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
		read_verilog -formal -sv formal/survivors/$($(1)_WRAPPER).sv; \
		hierarchy -top $($(1)_WRAPPER); proc; flatten; memory_map; opt_clean; setundef -init -zero; \
		rename $($(1)_WRAPPER) wrapper; write_rtlil $(SURVIVOR_BUILD)/$(1)/wrapper.il"
	@cp formal/survivors/$(or $($(1)_SBY),wrapper).sby $(SURVIVOR_BUILD)/$(1)/wrapper.sby
	@sed -i 's/^bmc: depth .*/bmc: depth $(or $($(1)_DEPTH),20)/; s/^timeout .*/timeout $(or $($(1)_TIMEOUT),7200)/' \
		$(SURVIVOR_BUILD)/$(1)/wrapper.sby
	@cd $(SURVIVOR_BUILD)/$(1) && sby -f wrapper.sby $($(1)_TASK) > sby.log 2>&1; \
	status=$$$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' sby.log | tail -1); \
	grep -h "summary:" sby.log | sed 's/^SBY [0-9:]* //'; \
	if [ "$$$$status" = "$$(call survivor_expect,$(1))" ]; then \
		echo "PASS survivor-$(1): $($(1)_TASK) $$$$status, as expected"; \
	else \
		echo "FAIL survivor-$(1): $($(1)_TASK) $$$${status:-no answer}, expected $$(call survivor_expect,$(1)), see $(SURVIVOR_BUILD)/$(1)/sby.log"; \
		exit 1; \
	fi
endef

survivor_context = $(if $(filter rtl,$($(1)_CONTEXT_FILE)),,$(or $($(1)_CONTEXT_FILE),formal/survivors/$($(1)_CONTEXT).sv))
survivor_expect = $(if $(filter fail,$($(1)_EXPECT)),FAIL,PASS)

$(foreach proof,$(SURVIVOR_PROOFS),$(eval $(call survivor_proof,$(proof))))
