# cmp_lane, fast speed grade: core_clk at 900 ps (1.11 GHz), mc_clk and meta_clk
# divided from it as in the base grade. Limits from its specification: the base
# grade's, with periods, setup uncertainty (3% of each period), port budgets (the
# same share of each period) and macro power (scaled with the clock) following the
# shorter period. Same outline and pins as the base grade, so either drops into the
# same place on the chip.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 2                # static drop on each rail

[routing]
top_layer = "M7"               # signals and clocks on M1 to M7

[power.macro_mw]
fakeram7_64x256 = 4.45         # encode bucket copies: 4 mW at 1.0 GHz, scaled by 1/0.9
fakeram_256x128 = 4.45         # decode banks: 4 mW at 1.0 GHz, scaled by 1/0.9
fakeram_256x64 = 1.12          # sampler tables: 1 mW at 1.0 GHz, scaled by 1/0.9

# CLOCKS, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["mc_clk"]
modes = ["func"]
period_ns = 1.8
uncertainty_ns = [0.008, 0.054]

[[timing.clock]]
name = ["meta_clk"]
modes = ["func"]
period_ns = 3.6
uncertainty_ns = [0.008, 0.108]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# CLOCKS, scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS, functional mode: 40%, 50% and 45% of the port's period, as in the base grade
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["meta_*"]
modes = ["func"]
input_ns = [0.0, 1.62]
output_ns = [0.0, 1.62]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ring_in", "ring_out"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]                   # clocks, resets and scan ports
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# PORTS, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT AND LATENCY, from the bench's FIGURE lines, in core cycles as in the base grade
[[goal]]
figure = "bench_wr_cycles_per_line"
max = 4.0

[[goal]]
figure = "bench_rd_cycles_per_line"
max = 4.0

[[goal]]
figure = "bench_enc_latency_cycles"
max = 14

[[goal]]
figure = "bench_dec_latency_cycles"
max = 10

# OUTLINE, the base grade's
# Die 267.786 x 179.280 um: the 1.5:1 core of 263.466 x 174.960 um at 53% utilization and its
# 2.16 um margin.
[[goal]]
figure = "die_area_um2"
max = 48009
