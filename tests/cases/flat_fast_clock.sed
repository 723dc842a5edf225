s/^create_clock -name clk -period 1200 /create_clock -name clk -period 100 /
