# mra: the specification's limits for the multi-responder ranging accumulator
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 placed instances

[limits]
ir_drop_pct = 3                    # static drop on each supply net

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # grid on Metal5, TopMetal1 and TopMetal2

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"   # keystream banks, two
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"   # CIR banks, four
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"    # context memory, one

# Clocks (uncertainty: hold, setup)
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.512                  # 133.12 MHz
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func"]
period_ns = 8.0128                 # 124.8 MHz
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 16.0256                # 62.4 MHz
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 0.48]

# Sample bus, west: timed against smp_clk's edge at the pins
[[timing.port]]
name = ["smp_data*", "smp_slot", "smp_time*"]
modes = ["func"]
input_ns = [0.4, 3.2]
against = "pin"

# Keystream port, north
[[timing.port]]
name = ["ks_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# Host port, north
[[timing.port]]
name = ["host_req", "host_ack", "host_we", "host_addr*", "host_wdata*", "host_rdata*"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

# Result port, east
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# Every port in scan shift, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: swap bound and one pulse per core cycle
[[goal]]
figure = "bench_swap_cycles"
max = 22

[[goal]]
figure = "bench_stall_cycles"
max = 0

# Outline: the die that 53% initial utilization gives at RTL freeze
# (run 10: 2,629,360 um2). A larger outline misses the utilization.
[[goal]]
figure = "die_area_um2"
max = 2630000
