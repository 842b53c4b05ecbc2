# ECO round on the routed database (make eco, through the flow's 'run' target)
#
# Reads the detailed router's database with filler cells (5_route.odb)
# and its parasitics at each corner (ECO_SPEF_SLOW with the kit's maximum RC
# rules, ECO_SPEF_FAST with its minimum ones, as sign-off extracts them),
# written by scripts/extract_spef.tcl in runs of their own. It repairs slew,
# capacitance, setup and hold against them. Cells that repair leaves alone
# are locked while detailed placement legalises the new and resized ones;
# the wires of every net whose pins changed or moved are removed, and the
# incremental global and detailed routes connect them again. Antennas are
# checked, not repaired. Writes 5_4_eco.odb and 5_4_eco.sdc.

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

set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SPEF_[string toupper $corner])
  if {![file exists $spef]} {
    utl::error FLW 910 "eco: no parasitics at $spef"
  }
  read_spef -corner $corner $spef
}

# Worst of both corners; sign-off reads each corner on its own
proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
}

eco_report "routed"

# Each net's pins and each cell's place and master before the repair
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# Run 18's first sign-off found 654 pins over the 0.75 ns slew limit at ss,
# most of them on nets that the antenna repair had loaded with diodes after
# the repair at global routing, so the limits get a margin here.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing_helper -setup
repair_timing_helper -hold
eco_report "repaired, before routing"

# Only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
source $::env(ORONTES_FLOW_DIR)/tie_padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of changed nets go, so that the detailed router connects them again
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets new or changed, [llength $locked] cells locked in legalisation"

# Neighbours of new, resized and moved cells
# Their pins' access changes with the cells beside them, and on run 18 the
# detailed router stopped on a reset pin next to a new buffer, on a net that
# the repair had not touched (DRT-1231, no access point). Every net on a
# cell within 5 um in the same or an adjacent row loses its wires too.
set bin 20000
set grid [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend grid "[$box yMin],[expr {[$box xMin] / $bin}]" $inst
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach 5000
set neighbour_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [dict get $places $name] eq [$inst getLocation]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
      if {![dict exists $grid "$y,$column"]} continue
      foreach other [dict get $grid "$y,$column"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
          dict set neighbour_nets [$net getName] $net
        }
      }
    }
  }
}
set cleared 0
dict for {name net} $neighbour_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr cleared
}
puts "eco: wires of $cleared more nets on neighbouring cells removed"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$drt_args

# Antennas are only reported here. On run 18 the repair after this route
# inserted 337 diodes on 102 nets, and the detailed route that followed
# stopped at once on its guides (DRT-0352, input route guides congested).
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
