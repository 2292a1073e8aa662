kind = "block"
kit = "asap7"
cells = 28000

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "ingress*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "egress*"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_steady_enq_permille"
min = 1000

[[goal]]
figure = "bench_steady_deq_permille"
min = 1000

[[goal]]
figure = "bench_migrating_enq_permille"
min = 750

[[goal]]
figure = "bench_migrating_deq_permille"
min = 750

[[goal]]
figure = "bench_pull_latency_max_cycles"
max = 5

[[goal]]
figure = "bench_few_flow_enq_permille"
min = 750

[[goal]]
figure = "bench_few_flow_deq_permille"
min = 750

[[goal]]
figure = "die_area_um2"
max = 256000
