# Orontes-TM, scan shift mode

# Shift clock on the core clock port
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 1.500 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# Shift clock on the register clock port
# The tester drives both ports from one 20 MHz source, but we time them as
# asynchronous, as in functional mode, since no chain crosses between them.
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 1.500 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.050 [get_clocks cfg_clk]

# Test controls
# Every scan flop takes its scan input and every clock gate passes its clock.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so the reset ports reach every reset pin.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the core reset released while shifting, else the chains clear.
set_case_analysis 1 [get_ports rst_n]
# The register-side reset is held released for the same reason.
set_case_analysis 1 [get_ports cfg_rst_n]

# Derates: 5% on cells and nets, 10% on the SRAMs, which have only a typical view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Transition limit, as in functional mode
set_max_transition 0.75 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {rst_n cfg_rst_n scan_en test_mode}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {in_valid[*] in_desc[*] reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[*]}]
set_load 0.010 [get_ports {in_ready[*] reg_ack reg_rdata[*] scan_out[*]}]
set_load 0.020 [get_ports {out_valid out_desc[*] drop_valid drop_desc[*] drop_reason[*]}]

source /opt/signoff/sdc.tcl

# Chains 0 to 7 (clk)
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Chain 8 (cfg_clk)
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[8]}]

# Functional ports keep their budgets against the shift clocks
set_input_delay {*}$outside -max 5.5 [get_ports {in_valid[*] in_desc[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid[*] in_desc[*]}]
set_output_delay {*}$outside -max 5.5 [get_ports {in_ready[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {in_ready[*]}]
set_output_delay {*}$outside -max 6.6 [get_ports {out_valid out_desc[*] drop_valid drop_desc[*] drop_reason[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_desc[*] drop_valid drop_desc[*] drop_reason[*]}]
set_input_delay {*}$cfg_outside -max 16.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$cfg_outside -max 16.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Crossings between the two shift clocks
# Only functional paths cross, and they are cut off by scan_en, but we keep
# the functional bound so that a stray crossing stays visible.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The clocks are treated as asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The same bound in the other direction.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold relation in this direction either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
