# Cantilever-PNC partition (cpnc_bank, one per ADC bank): the specification's limits.
kind = "block"
kit = "asap7"
cells = 48000                  # twice the partition's 24,000-cell estimate

[limits]
ir_drop_pct = 0.5              # the partition's share of 3% per rail

[routing]
top_layer = "M5"

[power]
corner = "SS"                  # the targets' corner, 0.63 V 100 C

[timing]
max_delay_ns = 0.6             # Gray pointer buses and asynchronous inputs

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8889             # 1.125 GHz, core clocks and the bank clock
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# The outline that 58% utilization gives the partition at RTL freeze: 63.504 x 103.14 um.
[[goal]]
figure = "die_area_um2"
max = 6600
