# Trembler-HRD block: limits from the specification

kind = "block"
kit = "asap7"
cells = 102000                      # ceiling: twice the planned 51,000 placed cells

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signal on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 4.0      # per 256x128 SRAM at 1 GHz
macro_mw.fakeram7_256x32 = 1.5      # per 256x32 SRAM at 1 GHz

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]              # bitstream, output ready and reset
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_base_*"
modes = ["func"]
input_ns = [0.0, 0.50]              # lower-echelon samples

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]               # register ring and its reset
output_ns = [0.0, 5.0]

# ---------------------------------------------------------------- throughput and latency
[[goal]]
figure = "bench_samples_per_kcycle"     # workload run: 99% of six samples per cycle within a pass
min = 5940

[[goal]]
figure = "bench_coded_per_lane_kcycle"  # dense run: 99% of one coded residual per lane per cycle
min = 990

[[goal]]
figure = "bench_latency_max_cycles"     # latency run: last needed sample beat to output beat valid, every beat
max = 12

[[goal]]
figure = "bench_pass_gap_cycles"        # passes run: idle cycles between the last beat of a pass and the first of the next
max = 2000

# ---------------------------------------------------------------- outline, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"                 # 304.290 x 153.360 um die from 52% starting utilization at about 2:1
max = 46666
