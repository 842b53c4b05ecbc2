# Before global placement

# Departure product registers
# The departure's multiplier takes its operands from the band between the
# shaper's top and middle macro rows, and its later stages feed the calendar
# in the band below the middle row. Placement's wire model does not see the
# detour around that row, and run 44 split the multiplier across desc_mem1:
# its partial products went round the macro through the middle channel, and
# the stage missed by 1.52 ns on the global routes. We fix the 25 product
# registers in the upper band, centred over desc_mem1 and ten rows clear of
# its pins, so that the row is crossed by the shallow delta stage after them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst u_shaper.desc_mem1.macro]
if {$macro eq "NULL"} {
  utl::error FLW 930 "pre_global_place: no desc_mem1 macro"
}
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_shaper.u_departure.s2_product* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
if {[llength $registers] != 25} {
  utl::error FLW 931 "pre_global_place: [llength $registers] departure product registers, expected 25"
}

set box [$macro getBBox]
set centre [expr {([$box xMin] + [$box xMax]) / 2}]
set lowest [expr {[$box yMax] + round(($::env(MACRO_HALO) + 10 * 2.72) * $dbu)}]
set rows {}
set reach [expr {4 * [[[lindex $registers 0] getMaster] getWidth]}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $lowest && [$row_box xMin] <= $centre - $reach && [$row_box xMax] >= $centre + $reach} {
    lappend rows [list [$row_box yMin] $row]
  }
}
set rows [lrange [lsort -integer -index 0 $rows] 0 4]

# Taps in those rows, as intervals to step over
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set inst_box [$inst getBBox]
  foreach entry $rows {
    if {[$inst_box yMin] == [lindex $entry 0]} {
      dict lappend taken [lindex $entry 0] [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
}

set site [[[lindex $rows 0 1] getSite] getWidth]
set width [[[lindex $registers 0] getMaster] getWidth]
set pitch [expr {$width + $site}]
set index 0
foreach entry $rows {
  lassign $entry y row
  lassign [$row getOrigin] origin_x origin_y
  set x [expr {$centre - 5 * $pitch / 2}]
  set x [expr {$origin_x + (($x - $origin_x) / $site) * $site}]
  set intervals [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  for {set placed 0} {$placed < 5 && $index < 25} {incr placed} {
    foreach interval $intervals {
      lassign $interval x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x [expr {$origin_x + (($x1 - $origin_x + $site - 1) / $site) * $site}]
      }
    }
    set inst [lindex $registers $index]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
    set x [expr {$x + $pitch}]
  }
}
puts [format "pre_global_place: %d departure product registers fixed from %.1f um over desc_mem1" \
  $index [expr {[lindex $rows 0 0] / double($dbu)}]]
