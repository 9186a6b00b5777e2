# lopburi_bank_lanes4: sign-off limits of the four-lane bank (LANES = 4), taken from the requirements
# (LOPBURI-LLC shared-cache data bank). The same top, ports, clocks and modes as lopburi_bank.
# Names fixed here: level lopburi_bank_lanes4; clocks clk (core) and pclk (APB); modes func and shift;
# port groups cmd_* (north), rsp_* (south), apb_* (west). Times in ns, loads in fF.

kind = "block"
kit = "asap7"
cells = 150000             # a ceiling: twice the four-lane estimate of about 74,000 synthesised cells

[limits]
ir_drop_pct = 3.0          # static drop on each rail

[routing]
top_layer = "M7"           # signals on M1 to M7
top_supply_layer = "M9"    # M8 and M9 carry power

[power]
# Macro power for the static IR-drop analysis, per instance.
macro_mw.fakeram_256x64 = 2.5     # each of the 20 data macros
macro_mw.fakeram7_64x256 = 5.0    # tag macro
macro_mw.fakeram7_256x32 = 1.0    # erasure map

# Clocks. Functional mode: core 1.1 GHz, APB 200 MHz (asynchronous to the core).
# Scan shift mode: every clock at 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]   # [hold, setup]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, against the mean clock arrival at the registers.
[[timing.port]]
name = "cmd_*"                    # command and fill in; cmd_ready out (held to the response's budget)
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "rsp_*"                    # response out
modes = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "apb_*"                    # APB4 completer, on pclk
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"                        # scan-in, scan-out and every other timed port in shift
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"                        # every port, every mode
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput: one codeword per decode lane per cycle at 1.1 GHz (16 B x 1.1 GHz = 17.6 GB/s a lane;
# four lanes give the sector-per-cycle rate of 70.4 GB/s). The bench's workload run prints
# 'FIGURE read_gbps X' and 'FIGURE decode_lanes N'.
[[goal]]
figure = "read_gbps_per_lane"
value = "bench_read_gbps / bench_decode_lanes"
min = 17.6

# Hit latency: every run prints 'FIGURE hit_latency_cycles N', the longest request-to-response
# time it saw, with or without a correction.
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 12

# Four lanes: one sector a cycle, 70.4 GB/s.
[[goal]]
figure = "bench_decode_lanes"
min = 4
max = 4

[[goal]]
figure = "bench_read_gbps"
min = 70.4

# Outline, fixed at the four-lane RTL freeze: 48% starting utilisation at 5:1 gives a die of
# 531.90 x 106.38 um (56,583.5 um2).
[[goal]]
figure = "die_area_um2"
min = 56582
max = 56585
