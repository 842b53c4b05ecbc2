# Timing and electrical repair of the lending revision on its routed
# database (make eco, after scripts/eco_lending.tcl)
#
# The ECO sizes its new cells on placement parasitics, which do not see the
# routes. In run 25 its routed database (routes clean, 153 cells added)
# showed in the flow's finish report slews of up to 3.75 ns on nets of new
# cells and a setup miss of 3.05 ns on the lending select (lend_strict[1]
# through six new gates into the bucket update's path to u_bank). This stage
# reads the routed database's extraction with sign-off's rules (maximum RC
# at ss, minimum at ff, each written by scripts/extract_spef.tcl in a run of
# its own), repairs slew, capacitance and setup as the base's timing repair
# round does (scripts/timing_repair.tcl), and routes what changed.
#
# What the repair may change: every net without a pin on a cell that the
# ECO added is held (dont_touch), and so is every clock net, so buffers go
# only on the new cells' nets;
# cells of the base may be resized on the failing paths. The cells added and
# changed here, with the ECO's own, may not pass the specification's 250
# (FLW-0985).
#
# Environment: REPAIR_SPEF_SLOW, REPAIR_SPEF_FAST, ECO_CELLS_REPORT (the
# ECO's list of added and moved cells, REPORTS_DIR/5_eco_cells.txt of its
# stage).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_5_eco.sdc
source $::env(ORONTES_FLOW_DIR)/pre_grt.tcl
source [file join [file dirname [info script]] incremental_route.tcl]
source [file join [file dirname [info script]] eco_ripup.tcl]
source [file join [file dirname [info script]] eco_moves.tcl]
source [file join [file dirname [info script]] eco_guides.tcl]
set repair_label eco_repair
source [file join [file dirname [info script]] repair_common.tcl]

# Routing settings, functional constraints, extraction
eco_round_setup

# Nets that the repair makes or changes were meant to be estimated from
# placement, the slow corner as met3 (see scripts/timing_repair.tcl), the
# others keeping their extraction. On run 30's global route OpenROAD took a
# read SPEF as the whole of a corner's parasitics: a net not in it timed with
# no wire, and estimates of single nets were not used. A buffer that this
# repair adds therefore drives a net that it times with no wire, and its
# figures after the repair are optimistic on such nets.
est::set_parasitics_src placement
set_wire_rc -signal -layer met3 -corner slow

report_round "routed revision"

# The ECO's cells, from its report
set report_path $::env(ECO_CELLS_REPORT)
if {![file exists $report_path]} { utl::error FLW 985 "eco_repair: no ECO report at $report_path" }
set channel [open $report_path]
set eco_added [dict create]
set eco_moved [dict create]
set eco_summary ""
foreach line [split [read $channel] \n] {
  if {[regexp {^added (\S+) } $line -> name]} { dict set eco_added $name 1; continue }
  if {[regexp {^moved (\S+)$} $line -> name]} { dict set eco_moved $name 1; continue }
  if {[regexp {^(clock|scan|removed) } $line]} continue
  if {[regexp {^summary added (\d+) moved (\d+) removed (\d+)$} $line -> a m r]} { set eco_summary [list $a $m $r]; continue }
  if {[string trim $line] eq ""} continue
  utl::error FLW 985 "eco_repair: unread line in $report_path: $line"
}
close $channel
if {$eco_summary eq "" || [lindex $eco_summary 0] != [dict size $eco_added] || [lindex $eco_summary 1] != [dict size $eco_moved]} {
  utl::error FLW 985 "eco_repair: $report_path lists [dict size $eco_added] added and [dict size $eco_moved] moved cells against its summary '$eco_summary'"
}

set block [ord::get_db_block]
set held_nets [hold_nets cells $eco_added]
puts "eco_repair: [dict size $eco_added] cells of the ECO; [llength $held_nets] clock nets and nets without a pin on them held"

remove_fillers
set snapshot [take_snapshot]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
# No pin swaps: a swap disconnects the pins of a held net (ODB-0372 on run
# 27's first attempt)
repair_timing_helper -setup -setup_margin 0.1 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing_helper -hold -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
foreach net $held_nets { $net setDoNotTouch 0 }
report_round "repaired, before routing"

# Cells added and changed here; with the ECO's, at most 250
lassign $snapshot - cells
set added 0
set changed 0
set repaired {}
set report [open $::env(REPORTS_DIR)/5_6_eco_repair_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    lappend repaired $name
    puts $report "added $name [[$inst getMaster] getName]"
  } elseif {![cell_unchanged $cells $inst]} {
    puts $report "changed $name [lindex [dict get $cells $name] 0] to [[$inst getMaster] getName]"
    lappend repaired $name
    if {![dict exists $eco_added $name] && ![dict exists $eco_moved $name]} { incr changed }
  }
}
close $report
set total [expr {[lindex $eco_summary 0] + [lindex $eco_summary 1] + $added + $changed}]
puts "eco_repair: $added cells added, $changed cells of the base changed; with the ECO's, $total cells added or changed"
if {$total > 250} {
  utl::error FLW 985 "eco_repair: $total cells added or changed, more than the 250 that the revision may change"
}

# The ECO repairs before its own route (scripts/eco_lending.tcl), so this
# repair on the routed revision's extraction may find nothing to change; it
# then routes nothing, and the fill goes back as it was
if {[llength $repaired] == 0} {
  puts "eco_repair: nothing to repair on the routed revision's extraction, no route"
} else {
  route_round $snapshot [lsort -unique [concat [dict keys $eco_added] $repaired]] 5_6_eco_repair
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_round "routed after the repair (changed nets estimated from placement)"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
