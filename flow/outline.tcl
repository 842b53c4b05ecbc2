# Outline held from RTL freeze: 3:2, long edges north and south

# The core keeps two rows of margin above and below it and twelve sites at
# the sides for the pins and the rails' ends. The die's height follows from
# the core's 780 rows; its width is the freeze's 3195.3 um, so that the die
# stays inside the specification's area (run 18's routed cell area at 48%).
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site_width [expr {[$found getWidth] / double($dbu)}]
    set row_height [expr {[$found getHeight] / double($dbu)}]
  }
}

set core_rows $::env(CORE_ROWS)
set die_width $::env(DIE_WIDTH)
set margin_y [expr {2 * $row_height}]
set margin_x [expr {12 * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2)" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]
