# Timing repair round on the routed database (make timing_repair)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(ORONTES_FLOW_DIR)/pre_grt.tcl

# Port budgets count from the built tree (flow/post_cts.tcl)
set ::clock_tree_built 1
read_sdc $::env(ORONTES_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extracted parasitics
# Sign-off's rules (maximum RC at ss, minimum at ff), written by
# scripts/extract_spef.tcl in runs of their own, since an extraction in this
# run rewrites the wires and the detailed router then stops on them.
foreach corner $::env(CORNERS) {
  set spef $::env(REPAIR_SPEF_[string toupper $corner])
  if {![file exists $spef]} {
    utl::error FLW 910 "timing_repair: no parasitics at $spef"
  }
  read_spef -corner $corner $spef
}

# A net that repair creates or changes has no extracted parasitics, and on
# run 18 the resizer took such nets as bare pins and drove several hundred
# micrometres of wire from a clkbuf_1. With placement as the source, every
# net that repair touches is estimated from its placement, and all the
# others keep their extraction.
est::set_parasitics_src placement

# The platform estimates signal wires as met1, and on run 18's route that gave
# 0.8 to 0.9 of the extracted maximum-RC wire capacitance (0.68 to 0.79 on
# nets above 50 fF), so the slow corner estimates them as met3, whose
# capacitance per micrometre is 1.25 times met1's.
set_wire_rc -signal -layer met3 -corner slow

set repair_label timing_repair
source [file join [file dirname [info script]] repair_common.tcl]
report_round "routed"

set block [ord::get_db_block]

hold_sram_diode_nets

remove_fillers
set snapshot [take_snapshot]
global_route -start_incremental

# Run 18's sign-off found 654 pins over the 0.75 ns slew limit at ss, most
# of them on nets that the antenna repair had loaded with diodes after the
# repair at global routing, so the limits get a margin here.
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Removing a routed buffer makes the global router join the routes of its two
# nets at the buffer's pin, and it found no segment there (GRT-0703), so
# repair keeps the buffers that exist.
repair_timing_helper -setup -setup_margin 0.05 -skip_buffer_removal
repair_timing_helper -hold -skip_buffer_removal
report_round "repaired, before routing"

legalise_and_clear $snapshot
route_changed 5_4_timing_repair

# Antenna diodes
# The rerouted nets break the antenna rule on some gates. One diode beside a
# gate raises the side-area limit on met1 to met4 from 400 to about 2,600,
# so each violating pin below 2,500 gets one, and the nets are routed again.
# The router's own repair_antennas stopped the detailed route after it, on
# its guides on run 18 (DRT-0352) and on a neighbour's pin on this round's
# result (DRT-1231).
set antenna_report $::env(REPORTS_DIR)/5_4_timing_repair_antennas.log
check_antennas -report_file $antenna_report
set gates [dict create]
set file [open $antenna_report]
while {[gets $file line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net_name]} continue
  if {[regexp {^\s+Pin:\s+(\S+) } $line -> pin_name]} continue
  if {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} continue
  if {[string match *VIOLATED* $line] && $ratio < 2500} {
    dict set gates $pin_name $net_name
  }
}
close $file

set snapshot [take_snapshot]
global_route -start_incremental
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set count 0
dict for {pin_name net_name} $gates {
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 $split-1]]
  set pin_box [[$inst findITerm [string range $pin_name $split+1 end]] getBBox]
  set diode [odb::dbInst_create $block $diode_master "ANTENNA_TIMING_REPAIR_$count"]
  $diode setLocation [$pin_box xMin] [$pin_box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect [$block findNet $net_name]
  incr count
}
global_connect
puts "timing_repair: $count antenna diodes"

legalise_and_clear $snapshot
route_changed 5_4_timing_repair_antennas

check_antennas -report_file $::env(REPORTS_DIR)/5_4_timing_repair_antennas_after.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_timing_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_timing_repair.sdc
