kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned size

[limits]
ir_drop_pct = 3                     # per rail, static

# CLOCKS
[[timing.clock]]
name = ["cclk"]
modes = ["func"]
period_ns = 0.833                   # 1.2 GHz, as release 2.0

[[timing.clock]]
name = ["fclk"]
modes = ["func"]
period_ns = 0.9997                  # 1.0 GHz + 300 ppm

[[timing.clock]]
name = ["rclk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["sclk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]     # hold, setup

# PORTS
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.030, 0.450]

[[timing.port]]
name = ["egr_ready"]
modes = ["func"]
input_ns = [0.030, 0.450]

[[timing.port]]
name = ["egr_*"]
modes = ["func"]
output_ns = [-0.040, 0.450]         # the trace writer needs 40 ps of hold

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# LAYOUT
[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.5         # the 64x64 figure with a margin for twice the words

# GOALS
# The link still brings one flit per four fclk cycles, so at link rate the
# core waits; its own rate shows only while a backlog drains.
[[goal]]
figure = "bench_drain_cycles_per_flit"   # core cycles per flit while a complete flit waits
max = 4.0

[[goal]]
figure = "bench_cycles_per_flit"    # the link's rate in core cycles, 4 x 999.7 / 833
max = 4.81

# egr_ready low from reset, then all-literal flits at full link rate: flits
# accepted before the first refused one
[[goal]]
figure = "bench_flits_before_refusal"
min = 32

# OUTLINE
# 53% starting utilization on a 2:1 outline, 356 or 357 rows of cells
[[goal]]
figure = "die_area_um2"
max = 20290
