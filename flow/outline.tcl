# Outline from the synthesized area: 3:2, long edges north and south

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core area at the target utilization
# Scan flops, the clock tree and repair come after synthesis, so the
# synthesized cell area is grown by CELL_GROWTH. Taps fill a fixed share of
# every row outside the macros: one tap cell in twice the tap distance.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {[$tap_master getWidth] / double($dbu) / (2 * 14.0)}]
set utilization [expr {$::env(UTILIZATION_TARGET) / 100.0}]
set core_area [expr {($cell_area * $::env(CELL_GROWTH) + $macro_area * (1 - $tap_share)) / ($utilization - $tap_share)}]

# Site and row grid
set site_width 0.46
set row_height 2.72
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site_width [expr {[$found getWidth] / double($dbu)}]
    set row_height [expr {[$found getHeight] / double($dbu)}]
  }
}

# Die 3:2 and core margins
# Two rows top and bottom and about the same width at the sides leave room
# for the pins and the rails' ends. The core starts on the site grid and the
# east margin takes what the grid leaves over.
set margin_y [expr {2 * $row_height}]
set margin_x [expr {ceil($margin_y / $site_width) * $site_width}]
set core_height [expr {sqrt($core_area / 1.5)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {round(1.5 * $die_height * 200) / 200.0}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: cells %.0f um2 (x%.2f), macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
  $cell_area $::env(CELL_GROWTH) $macro_area $core_width $core_height $die_width $die_height]
