# Specification limits of the azimuth deramp decimator after ECO 2 (level azdec), 175 MHz grade
kind = "block"
kit = "ihp-sg13g2"
cells = 210000                 # ceiling: twice the planned 105,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 5.714           # longest bound on a crossing or asynchronous input: one core period

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 5.714              # 175 MHz at the slow corner
uncertainty_ns = [0.05, 0.172] # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0               # 50 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.6]

# Clocks, scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Input stream, west edge: the SDRAM burst reader abuts it
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# Output stream, east edge: the downlink packer sits across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# Register port, south edge, on its own clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan ports against the 25 MHz shift clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# Every other port, clocks and resets too
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained-burst throughput: two bins per cycle at 175 MHz is 350 Msample/s
[[goal]]
figure = "bench_in_msps"         # 512-bin strips
min = 349.0

[[goal]]
figure = "bench_in_msps_short"   # 64-bin strips
min = 349.0

# Outline, fixed at RTL freeze: 66% utilization of the core less macros and
# halos, about 2:1 (die 2,869.92 x 1,443.96 um)
[[goal]]
figure = "die_area_um2"
min = 4140000
max = 4145000
