kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.5              # static drop per rail

[timing]
max_delay_ns = 0.9             # register handshake and reset crossings, one clk period at most

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909              # 1.1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0                # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.1]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.1]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["cpl_*", "hrd_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["err_*"]
modes = ["func"]
output_ns = [0.0, 0.45]        # far neighbor
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# PORTS IN SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# CLOCKS, RESETS AND TEST PINS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[routing]
top_layer = "M7"               # M8 and M9 carry the supply
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeram_256x64 = 1.5, fakeregfile_128x64 = 1.5 }

# THROUGHPUT
[[goal]]
figure = "bench_throughput_gbps"   # workload run, 1.0 us host round trip
min = 400

[[goal]]
figure = "bench_throughput_1p3us_gbps"   # the workload's traffic at a 1.3 us host round trip (1,430 cycles from a read on hrd_ to its first line on cpl_)
min = 400

[[goal]]
figure = "bench_packet_cycles"     # first to last beat of a 4 KB packet, inclusive
max = 65

# OUTLINE
[[goal]]
figure = "die_area_um2"            # frozen die 341.28 x 203.04 um, core 336.96 x 198.72 um at 52% starting utilization
max = 69294
