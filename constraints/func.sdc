# Biarritz-SEQ functional mode

create_clock -name clk -period 8.55 [get_ports clk]

# s_axi_aclk is clk divided by two outside the block, with its rising edges on
# every other clk edge. The two clocks are related and timed together.
create_clock -name axi_clk -period 17.1 -waveform {0 8.55} [get_ports s_axi_aclk]

# Scan is idle in functional mode: the flops take D and the clock gates and
# reset synchronizers work as designed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc
