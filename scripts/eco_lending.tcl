# Physical ECO of the lending revision on the base's routed database
# (make eco, through the flow's run target)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_base.odb 5_0_base.sdc
source $::env(ORONTES_FLOW_DIR)/pre_grt.tcl
source [file join [file dirname [info script]] eco_patch.tcl]
source [file join [file dirname [info script]] incremental_route.tcl]
source [file join [file dirname [info script]] eco_ripup.tcl]
source [file join [file dirname [info script]] eco_moves.tcl]

# Detour check and direct guides (scripts/eco_guides.tcl), run once before
# the first detailed route on the nets of ::new_cells. Up to 40 detoured
# nets get direct guides, each holding three gcells (about 21 um) round its
# pins' box, as in the routed repair (scripts/eco_repair.tcl), and a net
# whose box would meet a macro keeps its global route guides. Boxes cut
# back to a macro's edge took two nets down to desc_mem1's top edge, and
# run 53's route ended with four shorts there, by the macro's north-west
# corner. Ten gcells (run 51) left six violations.
source [file join [file dirname [info script]] eco_guides.tcl]
set ::eco_direct_limit 40
set ::eco_guide_margin 3
set ::eco_cut_at_macros 0

set ::clock_tree_built 1
read_sdc $::env(ORONTES_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/5_eco_cells.txt w]

# Each net's pins, and each cell's master and place, before the change
# (net_signature, with the repair's procedures, from scripts/repair_common.tcl)
set ::repair_label eco
source [file join [file dirname [info script]] repair_common.tcl]

set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_signature $net]
}
set fill_masters $::env(FILL_CELLS)
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} continue
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Antenna repairs that allow congestion, and no layer adjustments
# (eco_routing_settings, scripts/repair_common.tcl). The flow's layer
# adjustments (flow/pre_grt.tcl) keep tracks free for the detailed router's
# pin access when the block is routed from nothing. In the ECO the base's
# wires are already in place, but the adjustments still cut the capacity
# that the incremental global route sees: with them it sent 12 nets of new
# cells round a macro on run 24's database, and with none (and the
# connected gates pulled together, below) 1.
eco_routing_settings
global_route -start_incremental

# Functional patch
eco::read_liberty [lindex $::env(SLOW_LIB_FILES) 0]
# The lending decision reaches the bank and bucket registers through the
# base's adders, which synthesis maps differently in the revision, so a
# patch found by simulation there rests on patterns that miss the long
# carry chains. Those registers are held out, and the decision itself is
# replaced below by the revision's select (eco/lend_select.v).
set held {u_bank.bank_value* u_policer.u_update.result_*}
set plan [eco::compute_patch $::env(ECO_NETLIST) $held]
set dead [eco::dead_cells]
set created [eco::apply_plan $plan]
set removed [eco::sweep $dead]
puts "eco: [llength $created] cells added, [llength $removed] dead cells removed"

# Lending decision: the base's net (and its inverted or buffered copies) is
# found by its function, signed threshold below bank, on the simulated
# patterns
set register_by_name {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [eco::plain [$inst getName]]
  set cut [string first {$_} $name]
  if {$cut > 0} { dict set register_by_name [string range $name 0 [expr {$cut - 1}]] $inst }
}

proc register_output {name} {
  global register_by_name
  if {![dict exists $register_by_name $name]} { utl::error FLW 967 "eco: no register $name" }
  set inst [dict get $register_by_name $name]
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { utl::error FLW 967 "eco: $name drives no net" }
  return $net
}

proc pattern_value {net} {
  set name [eco::plain [$net getName]]
  if {[info exists ::eco::base_value(B,$name)]} { return $::eco::base_value(B,$name) }
  return [eco::cut_value B $name {} {}]
}

set update u_policer.u_update
set inputs {}
set less 0
for {set bit 0} {$bit < 24} {incr bit} {
  set threshold_net [register_output "$update.p2_threshold_value\[$bit\]"]
  set bank_net [register_output "$update.p2_bank\[$bit\]"]
  dict set inputs "threshold\[$bit\]" $threshold_net
  dict set inputs "bank_less_length\[$bit\]" [register_output "$update.bank_base\[[expr {$bit + 8}]\]"]
  set a [pattern_value $threshold_net]
  set b [pattern_value $bank_net]
  if {$bit == 23} { lassign [list $b $a] a b }
  set less [expr {((~$a & $b) | (~($a ^ $b) & $less)) & $::eco::mask}]
}
for {set class 0} {$class < 4} {incr class} {
  dict set inputs "strict_bits\[$class\]" [register_output "u_reg_core.lend_strict\[$class\]"]
}
dict set inputs "class_id\[0\]" [register_output "u_policer.descriptor\[44\]"]
dict set inputs "class_id\[1\]" [register_output "u_policer.descriptor\[45\]"]
dict set inputs refresh [register_output "$update.p2_refresh"]

set block [ord::get_db_block]
set lend_nets {}
foreach name [array names ::eco::base_value B,*] {
  set word $::eco::base_value($name)
  if {$word == $less} {
    lappend lend_nets [list [$block findNet [eco::block_net [string range $name 2 end]]] 0]
  } elseif {$word == (~$less & $::eco::mask)} {
    lappend lend_nets [list [$block findNet [eco::block_net [string range $name 2 end]]] 1]
  }
}
set found [lmap item $lend_nets {[lindex $item 0] getName}]
set sources {}
foreach item $lend_nets {
  lassign $item net inverted
  set copy 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {__(buf|clkbuf|inv|clkinv)_} [[$driver getMaster] getName]]} continue
    if {[[[$driver findITerm A] getNet] getName] in $found} { set copy 1 }
  }
  if {!$copy} { lappend sources $item }
}
puts "eco: lending decision on [llength $lend_nets] nets, [llength $sources] of them computed apart"
set base_source ""
foreach item $sources {
  if {![lindex $item 1]} { set base_source [lindex $item 0] }
}
if {$base_source eq ""} { utl::error FLW 969 "eco: no net of the block carries the lending decision" }
dict set inputs lend_base $base_source

set dead [eco::dead_cells]
lassign [eco::insert_netlist L $::env(ECO_LEND_NETLIST) eco_lend_ $inputs] lend_cells lend_outputs
set lend [dict get $lend_outputs lend]
set lend_inverse ""
foreach item $sources {
  lassign $item net inverted
  set target $lend
  if {$inverted} {
    if {$lend_inverse eq ""} {
      set inverter [eco::make_inst sky130_fd_sc_hd__clkinv_1 eco_lend_inverter]
      lappend lend_cells $inverter
      set lend_inverse [eco::make_net eco_lend_inverse]
      eco::connect $inverter A $lend
      eco::connect $inverter Y $lend_inverse
    }
    set target $lend_inverse
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ([$iterm getInst] in $lend_cells)} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    eco::connect $inst $pin $target
  }
}
set lend_removed [eco::sweep $dead]
lappend created {*}$lend_cells
lappend removed {*}$lend_removed
puts "eco: lending select of [llength $lend_cells] cells, [llength $lend_removed] cells of the base's decision removed"
if {[eco::verify $plan] != 0} {
  utl::error FLW 965 "eco: the edited block differs from the revision"
}
foreach name $removed { puts $report "removed $name" }

# Starting places: the mean of the placed pins on each cell's nets, taken
# again until the new cells settle. Resets, scan and nets of more than 24
# pins are left out, since they would pull the new flops to wherever the
# patch took their copy from.
set new_cells [lmap inst $created {$inst getName}]
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The centre of the pins on an instance's nets (clock, supply and nets of
# more than 24 pins aside, and the flops' reset, scan and clock pins), or
# {} if there are none; new cells not yet in placed are left out
proc pins_centre {inst new_cells placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} continue
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B SCD SCE CLK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[$other_inst getName] in $new_cells && ![dict exists $placed $other_inst]} continue
      lassign [pin_centre $other] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
proc place_at_centres {created new_cells rounds} {
  upvar placed placed
  foreach round [lrepeat $rounds 1] {
    foreach inst $created {
      set centre [pins_centre $inst $new_cells $placed]
      if {$centre eq {}} continue
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}

set placed {}
place_at_centres $created $new_cells 8

foreach inst $created {
  if {![dict exists $placed $inst]} {
    utl::error FLW 961 "eco: [$inst getName] is connected to no placed cell"
  }
}

# A net that the block buffers (a reset, say) is taken from the buffer
# nearest to the new cell, since the patch picked one of its copies at
# random
proc buffer_root {net} {
  set steps 0
  while {[incr steps] < 32} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![regexp {__(buf|clkbuf|dlygate)} [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set copies {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set root [buffer_root $net]
  if {$root ne $net} { dict lappend copies [$root getName] $net }
}
# A buffer among the new cells keeps its input, since the copies of its net
# include its own output and those below it
set retaken 0
foreach inst $created {
  if {[regexp {__(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set root [buffer_root $net]
    if {![dict exists $copies [$root getName]]} continue
    set best $net
    set best_distance ""
    foreach candidate [concat [list $root] [dict get $copies [$root getName]]] {
      foreach driver [$candidate getITerms] {
        if {![$driver isOutputSignal]} continue
        lassign [pin_centre $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retaken
    }
  }
}
puts "eco: $retaken pins of new cells moved to a nearer copy of their net"
place_at_centres $created $new_cells 4

# Clock of the new flops: the leaf of the clk tree nearest to each, past no
# clock gate
proc clock_root {net} {
  set steps 0
  while {$net ne "NULL" && [incr steps] < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {__(buf|inv|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal)} $master]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *__*df* [[[$iterm getInst] getMaster] getName]]} { incr sinks }
  }
  if {$sinks == 0 || [clock_root $net] ne "clk"} continue
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [$net getITerms]]
  lappend leaves [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}] $sinks]
}
puts "eco: [llength $leaves] leaf nets of the clk tree"
if {$leaves eq {}} { utl::error FLW 964 "eco: no leaf of the clk tree found" }

proc nearest {items x y} {
  set best ""
  set best_distance 0
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set new_flops {}
foreach inst $created {
  if {[string match *__*df* [[$inst getMaster] getName]]} { lappend new_flops $inst }
}

# A new flop far from every leaf of the clk tree goes beside the nearest
# one, and the new logic follows it
set gates {}
foreach inst $created {
  if {$inst ni $new_flops} { lappend gates $inst }
}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  lassign [nearest $leaves $x $y] leaf distance
  if {$distance > 50 * $dbu} {
    $flop setLocation [lindex $leaf 1] [lindex $leaf 2]
    puts "eco: [$flop getName] taken [format %.0f [expr {double($distance) / $dbu}]] um to the clock leaf [[lindex $leaf 0] getName]"
  }
}
place_at_centres $gates $new_cells 4

foreach flop $new_flops {
  lassign [$flop getLocation] x y
  lassign [nearest $leaves $x $y] leaf distance
  [$flop findITerm CLK] connect [lindex $leaf 0]
  puts $report "clock [$flop getName] [[lindex $leaf 0] getName] [format %.1f [expr {double($distance) / $dbu}]] um"
}

# Scan: each new flop goes into the chain of the nearest scan flop on clk,
# between that flop and the one before it
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match *__sdf* [[$inst getMaster] getName]] || $inst in $new_flops} continue
  set scan_in [$inst findITerm SCD]
  if {[$scan_in getNet] eq "NULL" || [clock_root [[$inst findITerm CLK] getNet]] ne "clk"} continue
  set source ""
  foreach iterm [[$scan_in getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *__sdf* [[[$iterm getInst] getMaster] getName]]} { set source $iterm }
  }
  if {$source eq ""} continue
  lassign [pin_centre $scan_in] x y
  lappend scan_flops [list $inst $x $y]
}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  lassign [nearest $scan_flops $x $y] item distance
  set next [lindex $item 0]
  set link [[$next findITerm SCD] getNet]
  [$flop findITerm SCD] connect $link
  [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
  set output [[$flop findITerm Q] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $output
  puts $report "scan [$flop getName] before [$next getName] from [$link getName]"
}

# The edited block against the revision again, now that pins were taken
# from nearer copies and the chains pass the new flops
if {[eco::verify $plan] != 0} {
  utl::error FLW 966 "eco: the block differs from the revision after its clock and scan edits"
}

foreach inst $created {
  lassign [$inst getLocation] x y
  dict set start [$inst getName] [format {%.2f %.2f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Legal places: every fill cell goes before the change, so that detailed
# routing works on the block as the flow's own detailed route does (run 21's
# incremental route with fill in place took 5 to 14 minutes an iteration),
# and the filler puts it back after routing. The cells of the base stay
# locked, and only the new cells move.
set fill_saved {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $fill_masters} continue
  lassign [$inst getLocation] x y
  lappend fill_saved [list [$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus]]
  odb::dbInst_destroy $inst
}
puts "eco: [llength $fill_saved] fill cells taken out until routing is done"

# Room for the new cells' wiring
# The centres of the new gates fall among the bucket update's registers and
# the register core, beside desc_mem1, where the base's cells fill 60 to 79%
# of the area. Placed there, the new cells' incremental detailed route on
# run 22's database went from 4,682 violations to 837 in eleven iterations,
# most of them met1 and met2 shorts within 150 um of the new cells; moved
# as below, from 3,159 to 83 in four. Each new gate
# therefore moves to the nearest square of 20 um, within 200 um of its
# centre, whose cells (new ones included) fill less than half of it, and
# that lies 10 um or more from every macro. The new flops stay beside their
# clock leaves.
set square [expr {20 * $dbu}]
set core [$block getCoreArea]
set used [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_boxes [$inst getBBox]
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE" || $inst in $created} continue
  lassign [$inst getLocation] x y
  dict incr used "[expr {$x / $square}] [expr {$y / $square}]" \
    [expr {[$master getWidth] * [$master getHeight]}]
}
proc room_at {bx by} {
  global square core macro_boxes dbu
  set x0 [expr {$bx * $square}]
  set y0 [expr {$by * $square}]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x0 + $square > [$core xMax] || $y0 + $square > [$core yMax]} {
    return 0
  }
  set keep [expr {10 * $dbu}]
  foreach box $macro_boxes {
    if {$x0 + $square > [$box xMin] - $keep && $x0 < [$box xMax] + $keep
        && $y0 + $square > [$box yMin] - $keep && $y0 < [$box yMax] + $keep} {
      return 0
    }
  }
  return 1
}
set reach 10
set moved_for_room 0
foreach inst $gates {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  lassign [$inst getLocation] x y
  set cx [expr {$x / $square}]
  set cy [expr {$y / $square}]
  set best ""
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      set distance [expr {$dx * $dx + $dy * $dy}]
      if {$distance > $reach * $reach} continue
      if {$best ne "" && $distance >= [lindex $best 0]} continue
      set key "[expr {$cx + $dx}] [expr {$cy + $dy}]"
      set fill [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
      if {$fill + $area >= $square * $square / 2} continue
      if {![room_at [expr {$cx + $dx}] [expr {$cy + $dy}]]} continue
      set best [list $distance $key]
    }
  }
  if {$best eq ""} { utl::error FLW 978 "eco: no room within 200 um of [$inst getName]" }
  lassign [lindex $best 1] bx by
  dict incr used "$bx $by" $area
  if {"$bx $by" ne "$cx $cy"} {
    $inst setLocation [expr {$bx * $square + $square / 4}] [expr {$by * $square + $square / 4}]
    incr moved_for_room
  }
}
puts "eco: $moved_for_room of [llength $gates] new gates moved to squares less than half filled"

# Connected gates together again
# The squares above are chosen gate by gate, each nearest its own centre, so
# two gates on one net could land on opposite sides of the full squares. In
# run 24 the nets between such gates were 200 to 250 um long and ran north
# and south through the middle channel beside desc_mem1, whose tracks the
# base has taken, and the incremental global route sent four of them round
# a macro (2.6 to 2.9 mm of wire for 190 to 270 um of span, 480 fF on a
# nor2_1), which failed sign-off's slack and slew. Each gate therefore moves
# again, four times over, to the square with room nearest the centre of the
# pins on its nets, the other new gates where they now are. (Alone, this
# left 11 of the 12 detours at the global route; see the layer adjustments
# above.)
proc new_net_span {gates} {
  set nets {}
  foreach inst $gates {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set nets $net 1
    }
  }
  set total 0
  foreach net [dict keys $nets] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [pin_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return [list [dict size $nets] $total]
}
lassign [new_net_span $gates] span_nets span_before
foreach pass {1 2 3 4} {
  set changed 0
  foreach inst $gates {
    set centre [pins_centre $inst {} {}]
    if {$centre eq {}} continue
    lassign $centre tx ty
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    lassign [$inst getLocation] x y
    set here "[expr {$x / $square}] [expr {$y / $square}]"
    dict incr used $here [expr {-$area}]
    set tcx [expr {$tx / $square}]
    set tcy [expr {$ty / $square}]
    set best ""
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      for {set dy -$reach} {$dy <= $reach} {incr dy} {
        set bx [expr {$tcx + $dx}]
        set by [expr {$tcy + $dy}]
        set distance [expr {hypot(($bx + 0.5) * $square - $tx, ($by + 0.5) * $square - $ty)}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        set key "$bx $by"
        set fill [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
        if {$key ne $here && $fill + $area >= $square * $square / 2} continue
        if {![room_at $bx $by]} continue
        set best [list $distance $key]
      }
    }
    if {$best eq "" || [lindex $best 1] eq $here} {
      dict incr used $here $area
      continue
    }
    lassign [lindex $best 1] bx by
    dict incr used "$bx $by" $area
    $inst setLocation [expr {$bx * $square + $square / 4}] [expr {$by * $square + $square / 4}]
    incr changed
  }
  puts "eco: pass $pass of the connected gates, $changed gates moved to another square"
}
lassign [new_net_span $gates] span_nets span_after
puts [format "eco: %d nets of new gates span %.0f um, %.0f um before these passes" \
  $span_nets [expr {double($span_after) / $dbu}] [expr {double($span_before) / $dbu}]]

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $new_cells} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# A site free on either side of each new cell keeps the pins of its old
# neighbours reachable
source $::env(ORONTES_FLOW_DIR)/tie_padding.tcl
foreach inst $created {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement

# Repair before routing
# The ECO's routes used to follow a sizing of the new cells alone for setup
# on placement parasitics, with no repair of slew or capacitance. In run 25
# the routed revision's finish report then read -3.05 ns and 248 slew pins:
# lend_strict[1] and the lending select's gates drive nets of 100 to 500 um
# with cells of the smallest size. A second repair on the routed revision
# (scripts/eco_repair.tcl, runs 27 and 28: 47 buffers, 83 cells resized)
# then had to route 291 nets again round the policer channel's east mouth,
# which took longer than the ECO. The repair is therefore made here, before
# the ECO's one route: slew, capacitance, setup with 0.1 ns of margin and
# hold, against the functional mode's constraints, as sign-off times that
# mode, on placement parasitics (the slow corner as met3, as in the routed
# repair).
#
# Placement parasitics, not the base's extraction: OpenROAD here takes a
# read SPEF as the whole of a corner's parasitics, so a net that is not in
# it (every net that the ECO or the repair makes) times with no wire at
# all, and the resizer's own estimates of the nets it changes are not used
# (tried on run 30's global route: the wire capacitance of lend_strict[3]
# and of the lending select's nets read 0 after read_spef, and after
# est::estimate_parasitic_net on each). The base's nets are therefore
# estimated from placement too, and they may show misses that their routes
# do not have. So that the repair does not work on those, every clock net
# and every net without a pin on a new cell is held, so buffers go only on
# the new cells' nets, and in the setup repair every cell of the base is
# held except those that drive a net with a pin on a new cell (the
# registers that the lending select reads, above all).
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_wire_rc -signal -layer met3 -corner slow
estimate_parasitics -placement
report_round "patched and placed, before the repair (placement parasitics)"

set new_names {}
foreach inst $created { dict set new_names [$inst getName] 1 }
set held_nets [hold_nets cells $new_names]
# repair_design stops on RSZ-3006 (a buffer that it cannot put before the
# loads of a net) where the loads' cells are held, as in run 30's first
# try of this repair, so the cells are held only for the setup repair
set held_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [dict exists $new_names [$inst getName]]} continue
  set drives 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} { set drives 1; break }
  }
  if {$drives} continue
  lappend held_cells $inst
}
puts "eco: [dict size $new_names] new cells; [llength $held_nets] clock nets and nets without a pin on them held; [llength $held_cells] cells of the base drive none of the others"
# The base's cells are placed, not locked, while the repair works, as in
# the routed repair
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set repair_snapshot [take_snapshot]
repair_design -slew_margin 10 -cap_margin 10 -verbose
# No pin swaps: a swap disconnects the pins of a held net (ODB-0372 in the
# routed repair of run 27)
# Setup by sizing alone, with those cells held, as the ECO's sizing did
# before
foreach inst $held_cells { $inst setDoNotTouch 1 }
repair_timing -setup -setup_margin 0.1 -sequence sizeup
foreach inst $held_cells { $inst setDoNotTouch 0 }
repair_timing_helper -hold -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
foreach net $held_nets { $net setDoNotTouch 0 }
report_round "repaired, before routing (placement parasitics)"

# Cells of the base that the repair resized may move in legalisation; the
# others are locked again
lassign $repair_snapshot - repair_cells
set resized 0
set relocked {}
foreach inst $locked {
  if {[cell_unchanged $repair_cells $inst]} {
    $inst setPlacementStatus LOCKED
    lappend relocked $inst
  } else {
    incr resized
  }
}
set locked $relocked
puts "eco: the repair resized $resized cells of the base"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The new cells, from here on, are those that the ECO and its repair added
# and those that the repair resized: the detour check and the cells' report
# take them all
set created {}
set repaired 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend created $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend created $inst
    incr repaired
  }
}
set new_cells [lmap inst $created {$inst getName}]

# Cells added and moved, fill aside
set added 0
set added_names [dict create]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    dict set added_names $name 1
    lassign [$inst getLocation] x y
    set from [expr {[dict exists $start $name] ? [dict get $start $name] : "the repair"}]
    puts $report "added $name [[$inst getMaster] getName] [format {%.2f %.2f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] from $from"
  } elseif {[lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    incr moved
    puts $report "moved $name"
  }
}
puts "eco: $added cells added, $moved moved, [llength $removed] removed; $repaired cells of the base resized"
if {$added + $moved > 250} {
  utl::error FLW 986 "eco: $added cells added and $moved moved, more than the 250 that the revision may change"
}

# Wires of every net whose pins changed or moved go. The wires of the nets
# on the cells beside a new cell stay: taking them too (1,240 nets on run
# 21's database) started the router at 8,886 violations, against 3,065
# without them. An old pin that a new cell leaves without access is taken
# care of by the retry below.
set changed [clear_changed_wires $nets_before]
puts "eco: wires of $changed changed nets removed"

# Incremental global and detailed route (scripts/incremental_route.tcl),
# with the database before the detailed route kept as 5_eco_grt.odb; then
# rip-up and reroute of the violations left (scripts/eco_ripup.tcl). If
# violations remain, the rip-up rounds write 5_eco_unclean.odb, this run
# writes no 5_eco_routed.odb, and the moves of added cells follow in an
# OpenROAD run of their own (scripts/eco_settle.tcl; see eco_moves::clean
# for why not in this one). The antenna repair and the fill follow in
# another (scripts/eco_antennas.tcl).
set ::incremental_route::defer_antennas 1
incremental_route::finish 5_eco $::env(RESULTS_DIR)/5_eco_grt.odb
set routed [eco_moves::rip_up 5_eco]

# The fill of the base, for the antenna run's count of the fill cells that
# come back in their places
set state [open $::env(RESULTS_DIR)/5_eco_fill.tcl w]
puts $state "# Written by scripts/eco_lending.tcl: the base's fill cells, name, master and place"
puts $state "set ::eco_fill_saved {"
foreach item $fill_saved {
  lassign $item name master x y
  puts $state "  [list [list $name [$master getName] $x $y]]"
}
puts $state "}"
close $state

puts $report "summary added $added moved $moved removed [llength $removed]"
close $report
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_routed.sdc
if {$routed} {
  orfs_write_db $::env(RESULTS_DIR)/5_eco_routed.odb
} else {
  puts "eco: violations remain after the rip-up rounds (5_eco_unclean.odb); the moves of added cells follow in scripts/eco_settle.tcl"
}
