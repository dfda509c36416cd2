# Cantilever-PNC block level (cpnc): the specification's limits.
kind = "block"
kit = "asap7"
cells = 32000                  # twice the top's own 16,000-cell estimate

[limits]
ir_drop_pct = 2.5              # 3% per rail, shared: 2.5% top (bumps to partition pins), 0.5% partition

[routing]
top_layer = "M7"

[power]
corner = "SS"                  # the targets' corner, 0.63 V 100 C
macro_mw = { fakeregfile_128x64 = 3.5 }

[timing]
max_delay_ns = 0.6             # Gray pointer buses and asynchronous inputs

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8889             # 1.125 GHz, core_clk and bank_clk0 to bank_clk3
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["core_clk", "bank_clk*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.310]        # after the bank clock at its pin; the ADC abuts
against = "pin"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
output_ns = [0.0, 0.440]
load_ff = 10

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_samples_per_cycle"   # FIGURE samples_per_cycle, from the workload run
min = 32

[[goal]]
figure = "bench_latency_cycles"      # FIGURE latency_cycles: bank input to output, less the programmed alignment delay
max = 24

# The outline that 58% in the partitions and 52% in the top's strip give at RTL freeze,
# 269.568 x 138.024 um (1.95:1), with one row of room.
[[goal]]
figure = "die_area_um2"
max = 37300
