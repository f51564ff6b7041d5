# Bad case for the clock slew check: a clock-path transition limit, split over two lines

create_clock -name clk -period 8.55 [get_ports clk]
set_max_transition 0.5 \
  -clock_path [get_clocks clk]
