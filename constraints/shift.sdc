# Biarritz-SEQ scan shift mode, both clocks at 25 MHz

create_clock -name clk -period 40 [get_ports clk]
create_clock -name axi_clk -period 40 [get_ports s_axi_aclk]

# Shift holds every flop on its scan input, opens the clock gates, bypasses the
# reset synchronizers and keeps the SRAMs disabled.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc
