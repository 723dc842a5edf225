kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.2
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

[power]
macro_mw.fakeregfile_128x64 = 4.0

# OUTLINE
# Set at RTL freeze from the outline that 53% starting utilization gives
# on the frozen netlist (96.8 x 97.2 um core, 9,829 um2 die).
[[goal]]
figure = "die_area_um2"
max = 9900
