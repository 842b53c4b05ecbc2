# One mode's SDC on the placed design: warnings while reading, then check_setup

set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob build/flow/lib/*_slow.lib] {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

puts "SDC BEGIN"
read_sdc $::env(CHECK_SDC)
puts "SDC END"

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "CHECK DONE"
