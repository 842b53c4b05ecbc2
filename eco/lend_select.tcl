# Gate netlist of eco/lend_select.v for scripts/eco_lending.tcl, mapped by
# ABC for delay at the slow corner (yosys -c; LIBERTY, DONT_USE and OUT from
# the environment)
yosys read_verilog eco/lend_select.v
yosys synth -top lend_select -flatten

set dont_use {}
foreach cell $::env(DONT_USE) { lappend dont_use -dont_use $cell }
yosys dfflibmap -liberty $::env(LIBERTY)
yosys abc -liberty $::env(LIBERTY) -D 4000 {*}$dont_use
yosys opt_clean -purge
yosys insbuf -buf sky130_fd_sc_hd__buf_1 A X
yosys stat
yosys write_verilog -noattr -noexpr $::env(OUT)
