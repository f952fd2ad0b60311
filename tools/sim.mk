# ============================================================================
# sim.mk : four-state reset simulation of the top level
# ============================================================================

POPPY ?= poppy

XCHECK_DIR   := build/xcheck
XCHECK_BENCH := tb/gdm_reset_xcheck_tb.sv
XCHECK_LIBS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_CELLS := $(XCHECK_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(XCHECK_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
XCHECK_SRAMS := $(addprefix $(XCHECK_LIBS)/sg13g2_sram/verilog/, \
                  RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  RM_IHPSG13_1P_512x64_c2_bm_bist.v)

# Registers start unknown and the kit's cell and SRAM models are used as
# they are. XCHECK_ARGS=+skip_reset leaves both resets high, which must fail.
.PHONY: xcheck
xcheck:
	@test -n "$(TOP_RTL)" || { echo "reset simulation: no RTL files in design.json"; exit 1; }
	@command -v $(POPPY) > /dev/null || { echo "reset simulation: $(POPPY) is not installed"; exit 1; }
	@ls $(XCHECK_CELLS) $(XCHECK_SRAMS) > /dev/null || { echo "reset simulation: kit models missing"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(TOP_RTL) > $(XCHECK_DIR)/files.f
	@echo "reset simulation in $(XCHECK_DIR)"
	@timeout 600 $(POPPY) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps $(addprefix -D,$(TOP_DEFINES)) \
	  --threads $(THREADS) --cache $(XCHECK_DIR)/cache --top gdm_reset_xcheck_tb \
	  $(XCHECK_CELLS) $(XCHECK_SRAMS) -f $(XCHECK_DIR)/files.f $(XCHECK_BENCH) $(XCHECK_ARGS) \
	  > $(XCHECK_DIR)/sim.log 2>&1 || { tail -20 $(XCHECK_DIR)/sim.log; exit 1; }
	@grep -h "reset check passed" $(XCHECK_DIR)/sim.log
