# holyoke_rgm: the specification's limits.
# Sources: the requirements' sections Clocks and interfaces, Physical and Targets,
# and the architecture's port table. Implementation files include this one and add to it.

kind = "block"
kit = "ihp-sg13g2"
cells = 60000                 # ceiling: twice the planned 30,000 cells, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.6             # 2% a rail at 1.25 times the power virus's power; static drop is linear in current, so 1.6% at its power

[power]
mode = "func"
corner = "slow_1p08V_125C"    # every target is at slow, 1.08 V, 125 C
workload = "test=virus"       # the power virus: full-scale alternating samples, labels merging at nearly every cell, continuous grid readback

[routing]
top_layer = "Metal5"          # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0            # a crossing between hclk and clk_smp settles within one sample period

# Clocks. The first entry that matches a clock in a mode binds.
[[timing.clock]]
name = ["clk_smp"]
modes = ["func", "mbist"]
period_ns = 8.138             # 122.88 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "mbist"]
period_ns = 20.0              # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_smp", "hclk"]
modes = ["shift"]
period_ns = 40.0              # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.25]

# Ports. The first entry that matches a port in a mode binds; budgets count from the mean clock arrival at the registers.
[[timing.port]]
name = ["re_*"]               # west: resource elements and markers
modes = ["func", "mbist"]
input_ns = [0.1, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["nsb_*"]              # west: numerology sideband to the FFT
modes = ["func", "mbist"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["tag_*", "rec_*"]     # east: per-PRB tags and allocation records; rec_ready takes the east neighbour's 3.7 ns
modes = ["func", "mbist"]
input_ns = [0.1, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["h*"]                 # north: AHB-Lite on hclk
modes = ["func", "mbist"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["*"]                  # south test pins, resets and clocks at functional speed: 30% of the sample period
modes = ["func", "mbist"]
input_ns = [0.1, 2.4]
output_ns = [0.0, 2.4]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["*"]                  # every port in scan shift: 30% of the 40 ns shift period, at the tester
modes = ["shift"]
input_ns = [0.1, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Bench figures, from FIGURE lines of the bench's runs.
[[goal]]
figure = "bench_max_tag_latency_cycles"       # a PRB's tag at most 20 cycles after its last element
max = 20

[[goal]]
figure = "tag_latency_spread_cycles"          # and at one constant latency in every run
value = "bench_max_tag_latency_cycles - bench_min_tag_latency_cycles"
max = 0

[[goal]]
figure = "bench_max_record_latency_cycles"    # a slot's records within 8,192 cycles of its last element
max = 8192

[[goal]]
figure = "bench_max_missed_prbs"              # throughput: one element per antenna every cycle, no PRB lost or late
max = 0

[[goal]]
figure = "die_area_um2"                        # the outline: 3:2, at 53% starting utilization of the frozen netlist
min = 5660000                                  # (N_CAND 4, 14 macros: core 2,803.20 x 1,871.10 um and its supply ring,
max = 5774000                                  # die 2,903.04 x 1,969.38 um, 5,717,190 um2), within 1% either way
