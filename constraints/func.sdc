# Orontes-TM, functional mode

# Core clock
create_clock -name clk -period 12.121 [get_ports clk]
set_clock_uncertainty -setup 0.364 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# Register clock
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 1.200 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.050 [get_clocks cfg_clk]

# Test controls
# Scan shift is off in functional operation. The constant fixes every scan
# flop's select and the clock gates' test enable, and shift.sdc times the shift.
set_case_analysis 0 [get_ports scan_en]
# test_mode is 0 in functional operation, so the reset synchronizers drive
# every reset pin and the bypass path from the reset ports is not timed.
set_case_analysis 0 [get_ports test_mode]

# Derates: 5% on cells and nets, 10% on the SRAMs, which have only a typical view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Transition limit
# The SRAMs' 0.04 ns limit on address and mask pins is met by no cell and is
# taken out of the run-time Liberty. An SDC limit can't name pins, so the
# whole design gets 0.75 ns, half the cells' own limit, which keeps the SRAM
# inputs close to their characterized range.
set_max_transition 0.75 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {rst_n cfg_rst_n scan_en test_mode}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {in_valid[*] in_desc[*] reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[*]}]
set_load 0.010 [get_ports {in_ready[*] reg_ack reg_rdata[*] scan_out[*]}]
set_load 0.020 [get_ports {out_valid out_desc[*] drop_valid drop_desc[*] drop_reason[*]}]

source /opt/signoff/sdc.tcl

# Descriptor inputs and ready (west)
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5.5 [get_ports {in_valid[*] in_desc[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid[*] in_desc[*]}]
set_output_delay {*}$outside -max 5.5 [get_ports {in_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {in_ready[*]}]

# Released descriptors and drop report (east)
set_output_delay {*}$outside -max 6.6 [get_ports {out_valid out_desc[*] drop_valid drop_desc[*] drop_reason[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_desc[*] drop_valid drop_desc[*] drop_reason[*]}]

# Register port (north)
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 16.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg_outside -max 16.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports (south)
# They carry nothing in functional operation, but the scan flops still check
# setup on their scan inputs. A nominal 2 ns keeps the ends of each chain timed
# like every other endpoint.
set_input_delay {*}$outside -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$cfg_outside -max 2.0 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max 2.0 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[8]}]

# Crossings between cfg_clk and clk
# The request level passes a two-flop synchronizer and the held address and
# data are sampled only after it, so they need only settle within a core period.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The acknowledge level and the read data return the same way.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold relation in this direction either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Asynchronous resets
# Both resets assert asynchronously and release through a reset synchronizer,
# so the port only has to reach every reset pin within a core period.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
