# Ephraim-TLD traffic-light state detector, flat block on ASAP7
kind = "block"
kit = "asap7"

# About 80,000 instances are planned at eight threshold chains.
# The ceiling is twice that, since synthesis settings alone move the count by half.
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.689

# Core clock, 1.45 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.689
uncertainty_ns = [0.008, 0.020]

# Register port clock, 250 MHz, asynchronous to the core
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

# Scan shift, 200 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Pixel input from the abutting ISP
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
load_ff = 2.0

# Lamp records to the fabric bridge across the subsystem
[[timing.port]]
name = ["lamp_*"]
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]
load_ff = 10.0

# Register port, 1.8 ns each way on its own clock
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
load_ff = 5.0

# Scan ports in functional mode, held by scan_en
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
load_ff = 5.0

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
load_ff = 5.0

# Drivers and loads, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Macro supply for static IR drop
[power.macro_mw]
fakeram_256x128 = 1.5
fakeram7_256x34 = 1.5
fakeram_256x64 = 1.5
fakeram7_128x64 = 1.5
fakeregfile_64x64 = 1.5
fakeram7_256x256 = 3.0

# Sustained pixel rate of the workload run, one pixel per clock
[[goal]]
figure = "bench_gpixels_per_s"
min = 1.45

# Outline at RTL freeze: 1.5:1 at 62% starting utilization, core plus its margin
[[goal]]
figure = "die_area_um2"
max = 94000
