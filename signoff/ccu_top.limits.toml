kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.2
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

[[timing.port]]
name = ["chk_*"]
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.66]
output_ns = [0.0, 0.66]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
optional = true

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_check_rate"
min = 1.0

[[goal]]
figure = "bench_return_rate"
min = 1.0

[[goal]]
figure = "bench_hit_latency_max"
max = 10

# OUTLINE
# Set at RTL freeze from the 1.5:1 outline that 52% starting utilization
# gives on the frozen netlist (361.4 x 241.4 um core, 88,534 um2 die).
[[goal]]
figure = "die_area_um2"
max = 89200
