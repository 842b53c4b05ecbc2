# Macro placement: policer 2x2 cluster west of centre, shaper 3x2 east of it

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_y1 - $core_y0}]
set halo $::env(MACRO_HALO)

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macros: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Signal pins on one edge of the unrotated macro: all connected ones, or
# only the live ones, leaving out tie-offs
proc edge_pins {inst edge {live_only 1}} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set tolerance [expr {[[[ord::get_db] getTech] getDbUnitsPerMicron] * 2}]
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [[$iterm getMTerm] getBBox]
    set side [expr {[$box yMin] < $tolerance ? "bottom" :
      [$box yMax] > $height - $tolerance ? "top" :
      [$box xMin] < $tolerance ? "left" :
      [$box xMax] > $width - $tolerance ? "right" : "inside"}]
    if {$side ne $edge} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set others 0
    set tied 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      incr others
      if {[string match *conb* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    incr others [llength [$net getBTerms]]
    if {$others > 0 && !($tied && $live_only)} { incr count }
  }
  return $count
}

# Standard-cell area of a unit, estimated from its share of the flops
# Flat synthesis names only the registers after their module, so a unit's
# gates are taken in the same proportion as its flops.
proc unit_area {patterns} {
  set total 0.0
  set flops 0.0
  set unit 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set total [expr {$total + $area}]
    if {![$master isSequential]} continue
    set flops [expr {$flops + $area}]
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set unit [expr {$unit + $area}]
        break
      }
    }
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  if {$flops == 0} { return 0.0 }
  return [expr {$total * $unit / $flops / $dbu / $dbu * $::env(CELL_GROWTH)}]
}

set density $::env(PLACE_DENSITY)

# The shaper macros' top edges stand 0.8 um above a multiple of 6.9 um, as
# in every run up to run 17.
proc snap_top {y_bottom height} {
  set top [expr {$y_bottom + $height}]
  set top [expr {round(($top - 0.8) / 6.9) * 6.9 + 0.8}]
  return [expr {round(($top - $height) * 200) / 200.0}]
}

# The global router's tiles are 6.9 um squares from the die's origin, and it
# counts a tile that a macro covers only in part as blocked on the vertical
# layers. A data edge inside a tile therefore leaves its pins in a tile of no
# vertical capacity (run 10: one or two units of overflow for each pin on
# the policer's data edges). A probe of four edge offsets on a global
# placement of the previous floorplan (8 iterations of global routing, run
# 18's record) found no overflow in the rows
# just outside the data edges where the edge lies on a tile line (0.0 um)
# and where it lies 0.4 or 6.5 um above one, and found it at 0.8 um, so the
# policer macros' data edges are put on a tile line.
proc snap_edge {edge} {
  return [expr {round(round($edge / 6.9) * 6.9 * 200) / 200.0}]
}

proc snap_x {x} {
  upvar core_x0 core_x0
  return [expr {round(($core_x0 + round(($x - $core_x0) / 0.46) * 0.46) * 200) / 200.0}]
}

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "macros: %-28s %-4s at %8.2f %8.2f" [$inst getName] $orientation $x $y]
}

# Routing supply of a channel
# Pins leave the macros on met4 and join the channel's wiring through met2 and
# met4. We count 60% of their tracks as usable, the rest going to the grid,
# vias and detours, which gives about two tracks per micrometre.
set tracks_per_um 0.0
foreach layer {met2 met4} {
  set pitch [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
  set tracks_per_um [expr {$tracks_per_um + 0.6 / $pitch}]
}

# Policer cluster
set policer {}
foreach index {0 1 2 3} {
  lappend policer [find_macro "*u_policer*pol_mem$index*"]
}
lassign [size_of [lindex $policer 0]] macro_width macro_height

# The slot between the columns carries the pins of port 1 on the macros'
# east and west edges: tie-offs on the policer, a few read controls on the
# shaper. It holds no rows (see flow/tapcell.tcl), only their wiring and
# 8 um for the grid's straps and the turns.
set slot_pins 0
foreach pattern {*u_policer*pol_mem0* *u_shaper*queue_mem* *u_shaper*desc_mem1* *u_shaper*time_mem*} {
  set slot_pins [expr {max($slot_pins, 2 * [edge_pins [find_macro $pattern] right 0])}]
}
set slot [expr {2 * $halo + $slot_pins / $tracks_per_um + 8.0}]

# Policer channel: both data edges face it, then the policer and bucket logic
set policer_pins [expr {[edge_pins [lindex $policer 0] bottom] + [edge_pins [lindex $policer 2] bottom]}]
set cluster_width [expr {2 * $macro_width + $slot}]
set policer_logic [unit_area {u_policer* u_bank*}]
set policer_channel [expr {$policer_pins / $tracks_per_um + $policer_logic / $density / $cluster_width + 2 * $halo}]

# Every net between the policer cluster and the rest of the block leaves the
# channel through its east mouth on the horizontal layers, met1 and met3. On
# run 8's placed design 524 nets crossed that mouth. With the channel sized
# at 2.35 tracks per micrometre for them (232 um), global routing still
# detoured the crossing nets around the cluster (run 14) and, after 8
# iterations on a new placement of that floorplan (run 18's record),
# overflowed mostly in the channel's
# eastern half on the horizontal layers. The global router's horizontal
# capacity is 1.62 tracks per micrometre on met1 and 1.32 on met3 with the
# adjustments of flow/pre_grt.tcl; the congested tiles of that probe showed
# 11 to 15 tracks each (1.6 to 2.2 per micrometre) where the cells' pins
# and rails take met1. Half of the raw capacity is counted for the crossing
# nets, the rest going to the channel's own logic and the turns into the
# middle channel.
set mouth_nets 524
set horizontal_per_um [expr {0.5 * ((1.0 - 0.45) / ([[$tech findLayer met1] getPitch] / double($dbu)) +
  (1.0 - 0.1) / ([[$tech findLayer met3] getPitch] / double($dbu)))}]
set mouth_channel [expr {$mouth_nets / $horizontal_per_um + 2 * $halo}]
puts [format "macros: policer channel %.1f um for its pins and logic, %.1f um for the %d nets through its east mouth" \
  $policer_channel $mouth_channel $mouth_nets]
set policer_channel [expr {max($policer_channel, $mouth_channel)}]

# Bands across the core
# What the clusters and slots leave goes to the ingress band, the middle
# channel and the release band in the ratio 90 : 200 : 60. Every wire between
# the policer and the shaper, the register logic and the clock root share the
# middle channel, and global routing overflowed there with the plan's
# 150 : 120 : 80 (runs 6 and 7). The ingress band keeps room for its logic.
set spare [expr {$core_x1 - $core_x0 - 4 * $macro_width - 2 * $slot}]
set west_band [expr {$spare * 90.0 / 350.0}]
set middle_channel [expr {$spare * 200.0 / 350.0}]
set east_band [expr {$spare * 60.0 / 350.0}]
foreach {name width patterns} [list west $west_band {u_fifo* u_merge*} middle $middle_channel {u_reg* u_timebase* u_clear*}] {
  set need [expr {[unit_area $patterns] / $density / $core_height}]
  puts [format "macros: %s band %.1f um, its logic needs %.1f um" $name $width $need]
  if {$need > $width} { utl::warn FLW 902 "macros: the $name band is narrower than its logic" }
}

set policer_x0 [snap_x [expr {$core_x0 + $west_band}]]
set policer_x1 [snap_x [expr {$policer_x0 + $macro_width + $slot}]]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
set north_y [snap_edge [expr {$centre_y + $policer_channel / 2.0}]]
set south_y [expr {[snap_edge [expr {$centre_y - $policer_channel / 2.0}]] - $macro_height}]

# Both pairs turn their data edges (bottom) to the channel and their port-1
# edges (right) to the slot.
put [lindex $policer 0] $policer_x0 $north_y R0
put [lindex $policer 1] $policer_x1 $north_y MY
put [lindex $policer 2] $policer_x0 $south_y MX
put [lindex $policer 3] $policer_x1 $south_y R180
puts [format "macros: policer channel %.1f um (%d live pins, %.0f um2 of logic), slots %.1f um (%d pins)" \
  [expr {$north_y - $south_y - $macro_height}] $policer_pins $policer_logic $slot $slot_pins]

# Soft placement blockage over the channel's east mouth
# The placer fills the channel to its end, and the cells' pins and rails then
# take met1 where every crossing net turns into the middle channel. Keeping
# cells 40 um back from the mouth on both sides leaves those tracks to the
# wires; buffers from repair may still go there.
set mouth_x [expr {$policer_x1 + $macro_width}]
set mouth_y0 [expr {$south_y + $macro_height}]
set mouth_y1 $north_y
set keepout 40.0
set mouth [odb::dbBlockage_create $block \
  [expr {round(($mouth_x - $keepout) * $dbu)}] [expr {round($mouth_y0 * $dbu)}] \
  [expr {round(($mouth_x + $keepout) * $dbu)}] [expr {round($mouth_y1 * $dbu)}]]
$mouth setSoft
puts [format "macros: soft blockage %.1f to %.1f um by %.1f to %.1f um at the policer channel's east mouth" \
  [expr {$mouth_x - $keepout}] [expr {$mouth_x + $keepout}] $mouth_y0 $mouth_y1]

# Shaper rows, north to south
# The upper two rows read downwards into the shaper channels below them, and
# the south row reads upwards, so every read edge (top, port 1) faces a
# channel. Descriptor reads feed the release beside the output pins, so the
# descriptor store sits on the lower channel with the time and calendar macros.
set rows {
  {queue_mem MX rate_mem R180}
  {desc_mem1 MX desc_mem0 R180}
  {time_mem R0 calendar_mem MY}
}
set shaper_x0 [snap_x [expr {$policer_x1 + $macro_width + $middle_channel}]]
set shaper_x1 [snap_x [expr {$shaper_x0 + $macro_width + $slot}]]

# Outer channels take the write edges of the north and south rows, and at
# least a few rows of cells inside the halos.
set north_write [edge_pins [find_macro "*u_shaper*queue_mem*"] bottom]
set south_write [edge_pins [find_macro "*u_shaper*time_mem*"] bottom]
set north_channel [expr {max(2 * $halo + 10.0, $north_write / $tracks_per_um + 2 * $halo)}]
set south_channel [expr {max(2 * $halo + 10.0, $south_write / $tracks_per_um + 2 * $halo)}]
set shaper_channel [expr {($core_height - 3 * $macro_height - $north_channel - $south_channel) / 2.0}]
set shaper_need [expr {[unit_area u_shaper*] / 2.0 / $density / $cluster_width}]
puts [format "macros: shaper channels %.1f um, outer %.1f and %.1f um, logic needs %.1f um" \
  $shaper_channel $north_channel $south_channel $shaper_need]

set y [expr {$core_y1 - $north_channel - $macro_height}]
foreach row $rows {
  set row_y [snap_top $y $macro_height]
  lassign $row west_name west_orientation east_name east_orientation
  set west [find_macro "*u_shaper*$west_name*"]
  set east [find_macro "*u_shaper*$east_name*"]
  put $west $shaper_x0 $row_y $west_orientation

  # The calendar macro is smaller: its east edge and read edge line up with
  # the row, so it sits against the release band and the channel.
  lassign [size_of $east] east_width east_height
  set east_x [snap_x [expr {$shaper_x1 + $macro_width - $east_width}]]
  set east_y $row_y
  if {$east_orientation in {R0 MY}} {
    set east_y [expr {$row_y + $macro_height - $east_height}]
  }
  put $east $east_x $east_y $east_orientation
  set y [expr {$row_y - $shaper_channel - $macro_height}]
}

# Soft placement blockage at the middle channel's pinch
# Between pol_mem1's south-east corner and desc_mem1's north-west corner
# the middle channel narrows to the gap between the two macros, and both
# corners carry their macro's port 0 address and control pins. Every net
# between the north and the south of the middle channel passes there, and
# the register logic filled it. With release 1.1's port clock gates beside
# those pins, run 37's first global route ended with 95 overflow, 149 of its
# 159 congested tiles in that gap, and its detailed route did not converge
# there. Keeping cells 60 um back from the gap on both sides (run 38: 25, 40
# and 60 um tried on run 37's netlist) left the first global route with no
# overflow and the least demand; buffers from repair may still go there.
set pinch_macro [find_macro "*u_shaper*desc_mem1*"]
set pinch_box [$pinch_macro getBBox]
set pinch_x0 [expr {$policer_x1 + $macro_width}]
set pinch_x1 [expr {[$pinch_box xMin] / double($dbu)}]
set pinch_keepout 60.0
set pinch_y0 [expr {$north_y - $pinch_keepout}]
set pinch_y1 [expr {[$pinch_box yMax] / double($dbu) + $pinch_keepout}]
if {$pinch_x1 <= $pinch_x0 || $pinch_y1 <= $pinch_y0} {
  utl::error FLW 903 "macros: desc_mem1 does not face pol_mem1 across the middle channel"
}
set pinch [odb::dbBlockage_create $block \
  [expr {round($pinch_x0 * $dbu)}] [expr {round($pinch_y0 * $dbu)}] \
  [expr {round($pinch_x1 * $dbu)}] [expr {round($pinch_y1 * $dbu)}]]
$pinch setSoft
puts [format "macros: soft blockage %.1f to %.1f um by %.1f to %.1f um at the middle channel's pinch" \
  $pinch_x0 $pinch_x1 $pinch_y0 $pinch_y1]

# Nothing moves the macros from here on
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
