# Biarritz-SEQ implementation constraints: functional clocks with scan_en and
# test_mode left free, so that the flow repairs hold on the scan paths too

create_clock -name clk -period 8.55 [get_ports clk]

# s_axi_aclk is clk divided by two outside the block, with its rising edges on
# every other clk edge. The two clocks are related and timed together.
create_clock -name axi_clk -period 17.1 -waveform {0 8.55} [get_ports s_axi_aclk]

source constraints/common.sdc
