kind = "block"
kit = "asap7"
cells = 19000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.6
macro_mw.fakeram7_256x32 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["cmd_*", "ld_*", "dr_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_in*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fill_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["reg_req", "reg_ack", "reg_we", "reg_addr*", "reg_wdata*", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "mults_per_column_cycle"
value = "bench_mults_per_cycle / (8 * bench_columns)"
min = 2.0

[[goal]]
figure = "bench_fill_latency_cycles"
min = 2
max = 2

[[goal]]
figure = "die_area_um2"
max = 53276
