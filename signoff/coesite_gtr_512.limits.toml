# Coesite-GTR sign-off limits, from the specification: the 512-set derivative of the 1.0 GHz grade (release 1.6)
kind = "block"
kit = "asap7"
cells = 102000                 # ceiling: twice the planned 51,000 instances of the 512-set block

[limits]
ir_drop_pct = 2.5              # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 4.5  # every macro taken as active: 4 mW at 900 MHz, scaled to 1.0 GHz and rounded up
macro_mw.fakeram7_256x32 = 4.5

[timing]
max_delay_ns = 1.0             # crossings and asynchronous inputs, bounded by the core period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0                # 1.0 GHz speed grade; the 900 MHz release is 1.2
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "noc_clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "m2s_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "near_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "far_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "noc_*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "mig_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

[[goal]]
figure = "bench_hit_throughput_gbps"
min = 64.0                     # one 64-byte line per 1.0 ns core cycle

[[goal]]
figure = "die_area_um2"
max = 46200                    # the planned content (about 22,650 um2, flops at scan size) at 53% starting utilization, about 44,430 um2, plus 4% for the cell estimate
