# ============================================================================
# handoff_unmatched.sdc : partition SDC naming objects it does not have
# ============================================================================

create_clock -name clk -period 8.680000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]

# A port and a register that the final netlist does not contain
set_input_delay 5.208000 -clock [get_clocks {clk}] -max [get_ports {bin_strobe}]
set_false_path -from [get_pins {u_cmul.retired_reg$_DFF_P_/CLK}]
