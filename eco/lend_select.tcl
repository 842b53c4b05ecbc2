# Gate netlist of eco/lend_select.v for scripts/eco_lending.tcl (yosys -c;
# LIBERTY, DONT_USE and OUT from the environment)
yosys read_verilog eco/lend_select.v
yosys synth -top lend_select -flatten

# ABC maps for delay at the slow corner and sizes the gates, since the
# select ends in the bucket update's critical path and the ECO places it
# without a timing repair
set script [file rootname $::env(OUT)].abc
set stream [open $script w]
puts $stream "strash; dch -f; map -D 1500; buffer -p; upsize -D 1500; dnsize -D 1500"
close $stream
set dont_use {}
foreach cell $::env(DONT_USE) { lappend dont_use -dont_use $cell }
yosys abc -liberty $::env(LIBERTY) -script $script {*}$dont_use
yosys opt_clean -purge
yosys insbuf -buf sky130_fd_sc_hd__buf_1 A X
yosys stat
yosys write_verilog -noattr -noexpr $::env(OUT)
