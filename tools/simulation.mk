# Four-state simulation of the top with the simulator: after each reset, no
# output may be unknown (tb/sfb_xprop_tb.sv). Memories and kit cells use the
# kit's own models.
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := \
    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: four-state
four-state:
	@mkdir -p $(BUILD)/four_state
	printf '%s\n' $(TOP_RTL) $(KIT_MODELS) tb/sfb_xprop_tb.sv > $(BUILD)/four_state/files.f
	$(SIMULATOR) sim -f $(BUILD)/four_state/files.f --top sfb_xprop_tb --threads $(THREADS) -nospecify \
	    > $(BUILD)/four_state/run.log 2>&1 || { tail -20 $(BUILD)/four_state/run.log; exit 1; }
	grep -E "samples checked|XPROP" $(BUILD)/four_state/run.log
	grep -q "^XPROP PASS" $(BUILD)/four_state/run.log
