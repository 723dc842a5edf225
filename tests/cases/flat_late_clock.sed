/^create_clock -name clk -period 1200 /a set_clock_latency -source 300 [get_clocks clk]
