# Closure round of the lending revision on its repaired, routed database
# (make eco, after scripts/eco_repair.tcl)
#
# The routed repair times the nets of the buffers that it adds with no wire
# (OpenROAD here takes a read SPEF as the whole of a corner's parasitics),
# and the nets that it routes again can detour. In run 31 the revision then
# failed sign-off by -0.079 ns of setup on one endpoint (lend_strict[1]
# through the lending select and two of the repair's buffers, wire20607 and
# wire20606, to u_bank.bank_value[14]) and on the slew of one net at ss
# (1.354 ns): u_shaper.u_queue.hold_desc[14], whose four pins lie within
# 25 um of each other but whose route, redone after the repair resized and
# moved p2_threshold_value[20] by desc_mem1's north-west corner, picked up
# 76 fF (6 fF in the base). This round reads the routed revision's
# extraction again, where every net now has its wire, and:
#
# - frees the nets that break a slew or capacitance limit on that
#   extraction (the base's nets were clean at the base's sign-off, so such
#   a net is one that the revision changed), holds every other net and
#   every clock net, and repairs slew and capacitance on the freed nets;
# - repairs setup by sizing alone, with 0.05 ns of margin (each endpoint
#   under it may resize cells, and every resize counts against the 250),
#   so that no net is made whose wire it cannot see;
# - repairs hold on the freed nets, as the earlier rounds do;
#
# and routes what changed as the routed repair does. The cells added and
# changed here, with the ECO's and the routed repair's, may not pass the
# specification's 250 (FLW-0985).
#
# Environment: REPAIR_SPEF_SLOW, REPAIR_SPEF_FAST (this round's input,
# extracted with the kit's rules at maximum and minimum RC, each in a run of
# its own), ECO_CELLS_REPORT (the ECO's added and moved cells) and
# ECO_REPAIR_REPORT (the routed repair's added and changed cells).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_repair.odb 5_6_eco_repair.sdc
source $::env(ORONTES_FLOW_DIR)/pre_grt.tcl
source [file join [file dirname [info script]] incremental_route.tcl]
source [file join [file dirname [info script]] eco_ripup.tcl]
source [file join [file dirname [info script]] eco_moves.tcl]
source [file join [file dirname [info script]] eco_guides.tcl]
set repair_label eco_closure
source [file join [file dirname [info script]] repair_common.tcl]

# Routing settings, functional constraints, extraction
eco_round_setup
report_round "repaired and routed revision"

# Cells so far: the ECO's report (added, moved, summary) and the routed
# repair's (added, changed); any other line stops the stage
proc read_cells_report {path patterns} {
  if {![file exists $path]} { utl::error FLW 985 "eco_closure: no report at $path" }
  set channel [open $path]
  set found [dict create]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    set matched 0
    foreach {kind pattern} $patterns {
      if {[regexp $pattern $line -> name]} {
        dict set found $kind $name 1
        set matched 1
        break
      }
    }
    if {!$matched} { utl::error FLW 985 "eco_closure: unread line in $path: $line" }
  }
  close $channel
  return $found
}
set eco [read_cells_report $::env(ECO_CELLS_REPORT) {
  added {^added (\S+) } moved {^moved (\S+)$} other {^((?:clock|scan|removed) .*)$}
  summary {^summary (added \d+ moved \d+ removed \d+)$}
}]
set repair [read_cells_report $::env(ECO_REPAIR_REPORT) {
  added {^added (\S+) \S+$} changed {^changed (\S+) \S+ to \S+$}
}]
foreach {source kind} {eco added eco moved repair added repair changed} {
  set $source.$kind [expr {[dict exists [set $source] $kind] ? [dict get [set $source] $kind] : [dict create]}]
}
if {![dict exists $eco summary] || [dict size [dict get $eco summary]] != 1} {
  utl::error FLW 985 "eco_closure: the ECO's report has no single summary line"
}
regexp {added (\d+) moved (\d+)} [lindex [dict keys [dict get $eco summary]] 0] -> summary_added summary_moved
if {$summary_added != [dict size ${eco.added}] || $summary_moved != [dict size ${eco.moved}]} {
  utl::error FLW 985 "eco_closure: the ECO's report lists [dict size ${eco.added}] added and [dict size ${eco.moved}] moved cells against its summary"
}
# Counted once each: cells that the ECO added or moved, and cells that the
# routed repair added or changed outside those
set counted [dict merge ${eco.added} ${eco.moved} ${repair.added} ${repair.changed}]
set counted_before [dict size $counted]
puts "eco_closure: $counted_before cells added, moved or changed before this round"

# Nets that break a slew or capacitance limit on the extraction, from
# sign-off's own report form; macro pins are left out, since their limits
# are the SDC's (the run-time SRAM views have none). Returns a dict of net
# names.
proc over_limit_nets {violators} {
  report_check_types -max_slew -max_capacitance -violators > $violators
  set found [dict create]
  set channel [open $violators]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit\s+\S+\s+Slack|-+)$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)$} $line -> pin_name]} {
      utl::error FLW 985 "eco_closure: unread line in $violators: $line"
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} { utl::error FLW 985 "eco_closure: no pin $pin_name" }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { utl::error FLW 985 "eco_closure: $pin_name is not a cell pin" }
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
    dict set found [[$iterm getNet] getName] 1
  }
  close $channel
  return $found
}
set block [ord::get_db_block]
set freed [over_limit_nets $::env(REPORTS_DIR)/5_7_eco_closure_violators.rpt]
puts "eco_closure: [dict size $freed] nets over a slew or capacitance limit: [lsort [dict keys $freed]]"

set held_nets [hold_nets nets $freed]
puts "eco_closure: [llength $held_nets] nets held"

remove_fillers
set snapshot [take_snapshot]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
# A freed net that is still over a limit gets buffers every 60 um of its
# placement's Steiner tree, the others held. The resizer puts a buffer on
# a net where its own wire estimate says the slew breaks the limit, and
# that estimate is not the extraction's: in run 57's closure the net
# _18013_, from the base's o311ai_4 _41511_ (already the largest of its
# kind) to the ECO's buffer wire21035 90 um west, read 0.81 ns of slew at
# ss on 35 fF of extracted wire (0.75 ns allowed), and the repair left it
# with no buffer.
set unfixed [dict filter [over_limit_nets $::env(REPORTS_DIR)/5_7_eco_closure_unfixed.rpt] script {name -} {
  dict exists $freed $name
}]
puts "eco_closure: [dict size $unfixed] of them still over after the repair: [lsort [dict keys $unfixed]]"
if {[dict size $unfixed]} {
  set kept {}
  foreach name [dict keys $freed] {
    if {[dict exists $unfixed $name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 60 -verbose
  foreach net $kept { $net setDoNotTouch 0 }
}
# Setup by sizing alone: sizing keeps every net and its extracted wire
foreach net $held_nets { $net setDoNotTouch 0 }
repair_timing -setup -setup_margin 0.05 -sequence sizeup
foreach net $held_nets { $net setDoNotTouch 1 }
repair_timing_helper -hold -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
foreach net $held_nets { $net setDoNotTouch 0 }
report_round "closure round, before routing"

lassign $snapshot - cells
set changed {}
set report [open $::env(REPORTS_DIR)/5_7_eco_closure_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    puts $report "added $name [[$inst getMaster] getName]"
  } elseif {![cell_unchanged $cells $inst]} {
    puts $report "changed $name [lindex [dict get $cells $name] 0] to [[$inst getMaster] getName]"
  } else {
    continue
  }
  lappend changed $name
  dict set counted $name 1
}
close $report
set total [dict size $counted]
puts "eco_closure: [llength $changed] cells added or changed in this round; [expr {$total - $counted_before}] of them new to the count, $total cells added, moved or changed in all"
if {$total > 250} {
  utl::error FLW 985 "eco_closure: $total cells added, moved or changed, more than the 250 that the revision may change"
}

if {[llength $changed] == 0} {
  puts "eco_closure: nothing to change on the routed revision's extraction, no route"
} else {
  route_round $snapshot [lsort -unique [concat [dict keys ${eco.added}] [dict keys ${repair.added}] $changed]] 5_7_eco_closure
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_round "routed after the closure round (changed nets estimated from placement)"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
