# halesia_uhs2, the whole chip, timed flat
kind = "block"
kit = "ihp-sg13g2"

# twice the plan's 31,000 cells; trial synthesis at a scoreboard depth of 8 gave about 45,000
cells = 62000

[limits]
# under 2% at 1.25 times the functional workload, measured at 1.0
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# functional clocks, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["rx_clk", "tx_clk"]
modes = ["func"]
period_ns = 12.82
uncertainty_ns = [0.05, 0.385]

[[timing.clock]]
name = ["flash_clk", "fa_dqs", "fb_dqs"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# read capture clocks, the strobes back through their own pads
[[timing.clock]]
name = ["fa_strobe_in", "fb_strobe_in"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]
optional = true

# shift: 80 MHz test clock on the core clock pad, four 20 MHz groups
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["shift_g*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# link lanes against their forwarded clocks
[[timing.port]]
name = ["rx_data*", "rx_ctl"]
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["tx_data*", "tx_ctl"]
modes = ["func"]
output_ns = [0.0, 5.5]

# flash data on both strobe edges
[[timing.port]]
name = ["fa_dq*", "fb_dq*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
both_edges = true

# flash control on the rising strobe edge
[[timing.port]]
name = ["fa_*", "fb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports against their group clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# outside drivers and die-to-die loads, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"
load_ff = 2000

# throughput and latency from the bench, in link cycles
[[goal]]
figure = "bench_write_cycles_per_block"
max = 256

[[goal]]
figure = "bench_read_cycles_per_block"
max = 256

[[goal]]
figure = "bench_fc_reply_cycles"
max = 6

[[goal]]
figure = "bench_replay_start_cycles"
max = 9

# outline at RTL freeze: the south edge's 24 pads set a square die of 2,600 um, above the
# die that 53% of the core left by SRAMs and halos would need
[[goal]]
figure = "die_area_um2"
max = 6760000

[[goal]]
figure = "die_side_difference_um"
value = "abs(die_width_um - die_height_um)"
max = 0
