# Biarritz-SEQ implementation constraints: functional clocks with scan_en and
# test_mode left free, so that the flow repairs hold on the scan paths too

create_clock -name clk -period 8.55 [get_ports clk]

# s_axi_aclk is clk divided by two outside the block, with its rising edges on
# every other clk edge. The two clocks are related and timed together.
create_clock -name axi_clk -period 17.1 -waveform {0 8.55} [get_ports s_axi_aclk]

# test_mode is a static pin, 0 in the functional mode and 1 in shift, so no
# path from it is timed. Left free, it would be timed at 117 MHz into the test
# pin of every clock gate across the die, a path that no mode has. A false
# path stands in place of case analysis, because a net under case analysis is
# never buffered (17 ns of slew on test_mode in run r08). scan_en stays free
# so that the shift paths get hold repair.
set_false_path -from [get_ports test_mode]

source constraints/common.sdc
