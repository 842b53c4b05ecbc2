include = "signoff/orontes_tm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/orontes_tm/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/orontes_tm/base/6_final.odb"
gds = "build/flow/results/sky130hd/orontes_tm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Clocks, resets and test controls (south and north mouths of the middle channel)
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "cfg_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*rst_n"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_2"

# Scan ports: idle in functional operation, where a nominal budget keeps the
# ends of the chains timed; a fifth of the shift period in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Functional ports keep their budgets in shift mode, against the shift clocks
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 6.6]
load_ff = 20

[[timing.port]]
name = "drop_*"
modes = ["shift"]
output_ns = [0.0, 6.6]
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.macro_pin]]
name = ["*mem*/addr0*", "*mem*/addr1*", "*mem*/wmask0*"]
reason = "the SRAM views limit these inputs to 0.04 ns, which no cell meets; the SDC holds them to 0.75 ns"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester holds both resets released while shifting"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after global placement"

[power]
mode = "func"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[sim]
models = ["tb/models/sky130_fd_sc_hd__sdlclkp_1.v"]
