# Orontes-TM sign-off limits, from the specification's targets
kind = "block"
kit = "sky130hd"
cells = 36000                      # about 36,000 standard cells planned

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[timing]
max_delay_ns = 12.0                # crossings settle within one core period

# Functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.121                 # 82.5 MHz core clock
uncertainty_ns = [0.05, 0.364]     # hold 50 ps, setup 3%

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 40.0                   # 25 MHz register clock
uncertainty_ns = [0.05, 1.2]

# Scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0                   # 20 MHz shift clock on both clock ports
uncertainty_ns = [0.05, 1.5]

# Descriptor inputs and their ready outputs (west)
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Released descriptors (east)
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 6.6]
load_ff = 20

# Drop report (east)
[[timing.port]]
name = "drop_*"
modes = ["func"]
output_ns = [0.0, 6.6]
load_ff = 20

# Register port (north), timed against cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # met5 carries the grid only

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[[goal]]
figure = "bench_accept_mdps"       # FIGURE accept_mdps, sustained workload
min = 41.0

[[goal]]
figure = "bench_release_mdps"      # FIGURE release_mdps, sustained workload
min = 41.0

# Outline held from RTL freeze: 48% utilization of the routed cell area
# (die 3195.3 x 2133.7 um, 3:2)
[[goal]]
figure = "die_area_um2"
max = 6817800
