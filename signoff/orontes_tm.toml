# Two revisions share this configuration: base, and eco with the strict
# lending rule (signoff run ... -D variant=eco). Each one's design file,
# netlist and database are in its own file.
name = "orontes_tm-$variant"
include = ["signoff/orontes_tm.limits.toml", "signoff/orontes_tm-$variant.toml"]
# A flat block of about 50,000 cells and 6.8 mm2: every tool gets three
# times its default time
patience = 3

[vars]
variant = "base"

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

# The shift mode only shifts the chains and is not searched for crossings,
# so the resets have no entry of their own there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through each domain's reset synchronizer"

# Register port handshake between cfg_clk and clk (doc/interface.rst, register
# port): a request level, its acknowledge and the core's busy level, each
# through a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_ack", "u_reg_core.core_busy", "u_reg_port.core_req"]
reason = "request and acknowledge levels of the four-phase register handshake, and the core's busy level"

# The request's address, data and direction are held by the register port from
# before it raises the request until the acknowledge returns, and the core
# samples them only on the synchronized request's rising edge.
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_we", "u_reg_port.core_wdata", "u_reg_port.core_addr"]
to = ["u_reg_core.request_we", "u_reg_core.request_wdata", "u_reg_core.request_addr"]
reason = "held request fields, taken on the synchronized request"

# Read data are held by the core from before it raises the acknowledge until
# the request falls, and the register port samples them only on the
# synchronized acknowledge's rising edge.
[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "held read data, taken on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones at the floorplan and the chains are stitched after global placement"

[power]
mode = "func"

# The SRAMs' kit LEFs give no antenna gate area, so the run-time copies that
# the flow reads (flow/sram_views.sh: ANTENNAGATEAREA 0.06 on every input)
# stand in for them here too, and nets into the SRAMs are judged for antennas.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[sim]
models = ["tb/models/sky130_fd_sc_hd__sdlclkp_1.v"]

# Power on the locked workload at tt: 10% below release 1.0's 148.3 mW (run 31)
[[goal]]
figure = "power_mw"
max = 133.5
