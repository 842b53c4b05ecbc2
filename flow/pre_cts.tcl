# Before the tree: the SRAMs' clock pins leave clk, and clk gets its trunk

source $::env(ORONTES_FLOW_DIR)/tie_padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock gates off clk
# Each SRAM port is clocked through a clock gate in its wrapper. Left on clk,
# the gates would get taps and trees of their own, and the tree builder
# puts a lone macro pin on a tree of its own, balanced against the
# registers' tree by delay buffers (run 8). The plan wants the SRAMs on the
# register tree, so that an SRAM is clocked like the flops around it. The
# gates are taken off clk here and fed from the register tree once it is
# built (flow/post_cts.tcl), each right beside its macro pin.
set ::orontes_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk0 clk1}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 921 "pre_cts: [$inst getName]/[[$iterm getMTerm] getName] has no net"
    }
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "GCLK"} { set gate [$driver getInst] }
    }
    if {$gate eq "" || [llength [$net getITerms]] != 2} {
      utl::error FLW 922 "pre_cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] eq "NULL" || [[$gate_clock getNet] getName] ne "clk"} {
      utl::error FLW 924 "pre_cts: clock gate [$gate getName] of [$inst getName]/[[$iterm getMTerm] getName] is not on clk"
    }
    lappend ::orontes_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName]]
    $gate_clock disconnect
  }
}
if {[llength $::orontes_sram_clock_pins] != 20} {
  utl::error FLW 923 "pre_cts: [llength $::orontes_sram_clock_pins] SRAM clock gates, expected 20"
}
puts "pre_cts: [llength $::orontes_sram_clock_pins] SRAM clock gates taken off clk"

# Wide clock gates
# A clock gate whose registers spread over more than 800 um along either
# axis gets a tree that arrives late, and the balance below then delays
# every other tap to it (run 36: 11 of the merge register's 48 flops placed
# up to 1.1 mm east of the ingress band, and every tap delayed to 4.28 ns).
# Its registers are cut into parts no wider than 800 um, and each part but
# the first gets a copy of the gate, with the same clock, enable and test
# enable, at the part's centre.
set clock_net [[$block findBTerm clk] getNet]
set cloned 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} continue
  set registers {}
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} { lappend registers [concat [[$sink getInst] getLocation] [list $sink]] }
  }
  if {[llength $registers] < 2} continue
  set xs [lsort -integer [lmap entry $registers { lindex $entry 0 }]]
  set ys [lsort -integer [lmap entry $registers { lindex $entry 1 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set span [expr {max($width, $height)}]
  set parts [expr {int(ceil($span / (800.0 * $dbu)))}]
  if {$parts < 2} continue

  set low [expr {$axis ? [lindex $ys 0] : [lindex $xs 0]}]
  set groups {}
  foreach entry $registers {
    dict lappend groups [expr {min($parts - 1, $parts * ([lindex $entry $axis] - $low) / $span)}] $entry
  }
  set name [string map {. _ [ _ ] _ \\ {}} [$gate getName]]
  dict for {part group} $groups {
    if {$part == 0} continue
    set clone [odb::dbInst_create $block [$gate getMaster] ${name}_part_$part]
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / double([llength $group]))}]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_part_${part}_clk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach entry $group {
      set sink [lindex $entry 2]
      $sink disconnect
      $sink connect $net
    }
    incr cloned
    puts [format "pre_cts: %s copied for %d of its %d registers" [$gate getName] [llength $group] [llength $registers]]
  }
}

# Sinks of clk
set clock_port [$block findBTerm clk]
set gates {}
set registers {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    lappend gates $iterm
  } elseif {[$master isSequential]} {
    lappend registers $iterm
  } else {
    utl::error FLW 925 "pre_cts: [[$iterm getInst] getName] ([$master getName]) on clk is neither a register nor a clock gate"
  }
}
puts "pre_cts: clk has [llength $registers] registers and [llength $gates] clock gates"

# Floorplan
proc macro_boxes {block pattern} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The gaps between rows of macros, from south to north
proc channels {boxes} {
  set rows {}
  foreach box [lsort -integer -index 1 $boxes] {
    lassign $box x0 y0 x1 y1
    if {[llength $rows] && $y0 < [lindex $rows end 1]} {
      lset rows end 1 [expr {max($y1, [lindex $rows end 1])}]
    } else {
      lappend rows [list $y0 $y1]
    }
  }
  set gaps {}
  for {set i 1} {$i < [llength $rows]} {incr i} {
    lappend gaps [list [lindex $rows [expr {$i - 1}] 1] [lindex $rows $i 0]]
  }
  return $gaps
}

set macros [macro_boxes $block *]
set policer_channel [lindex [channels [macro_boxes $block u_policer*]] 0]
set shaper_boxes [macro_boxes $block u_shaper*]
set shaper_channels [channels $shaper_boxes]
set shaper_east [tcl::mathfunc::max {*}[lmap box $shaper_boxes { lindex $box 2 }]]

proc location {iterm} {
  return [[$iterm getInst] getLocation]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [location $iterm] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc sinks_of {iterms pattern {y_range {}}} {
  set found {}
  foreach iterm $iterms {
    if {![string match $pattern [[$iterm getInst] getName]]} continue
    set y [lindex [location $iterm] 1]
    if {[llength $y_range] && ($y < [lindex $y_range 0] || $y > [lindex $y_range 1])} continue
    lappend found $iterm
  }
  return $found
}

# Taps
# Each region of the floorplan gets a tap at the centre of the registers
# that identify it, and a channel is cut into parts no wider than 800 um,
# so that no tap's tree spans a whole channel. Every register then goes to
# the nearest tap.
proc split_by_width {name iterms} {
  upvar 1 dbu dbu
  set xs [lsort -integer [lmap iterm $iterms { lindex [location $iterm] 0 }]]
  set west [lindex $xs 0]
  set width [expr {[lindex $xs end] - $west}]
  set parts [expr {max(1, int(ceil($width / (800.0 * $dbu))))}]
  if {$parts == 1} { return [list $name $iterms] }
  set groups {}
  foreach iterm $iterms {
    set part [expr {min($parts - 1, $parts * ([lindex [location $iterm] 0] - $west) / $width)}]
    dict lappend groups ${name}_$part $iterm
  }
  return $groups
}

set tap_groups [list \
  ingress [sinks_of $registers u_fifo*] \
  {*}[split_by_width policer [sinks_of $registers u_policer* $policer_channel]] \
  registers [sinks_of $registers u_reg*]]
set index 0
foreach channel $shaper_channels {
  lappend tap_groups {*}[split_by_width shaper_$index [sinks_of $registers u_shaper* $channel]]
  incr index
}
set east {}
foreach iterm $registers {
  if {[lindex [location $iterm] 0] > $shaper_east} { lappend east $iterm }
}
lappend tap_groups release $east

set taps {}
foreach {name group} $tap_groups {
  if {[llength $group]} { dict set taps $name [centroid $group] }
}

# Distance along the channels: a register that can't reach a tap with one
# bend without crossing a macro counts as a millimetre further away, so
# that it joins a tap in its own channel.
proc crosses {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
  }
  return 0
}

proc nearest {taps x y} {
  upvar 1 dbu dbu macros macros
  set best ""
  foreach {name position} $taps {
    lassign $position tap_x tap_y
    set x0 [expr {min($x, $tap_x)}]
    set x1 [expr {max($x, $tap_x)}]
    set y0 [expr {min($y, $tap_y)}]
    set y1 [expr {max($y, $tap_y)}]
    set distance [expr {$x1 - $x0 + $y1 - $y0}]
    if {([crosses $x0 $y $x1 $y $macros] || [crosses $tap_x $y0 $tap_x $y1 $macros]) &&
        ([crosses $x $y0 $x $y1 $macros] || [crosses $x0 $tap_y $x1 $tap_y $macros])} {
      set distance [expr {$distance + 1000 * $dbu}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

set tap_sinks {}
foreach iterm $registers {
  dict lappend tap_sinks [nearest $taps {*}[location $iterm]] $iterm
}

# Clock gates get taps of their own beside them, so that the gated
# registers can be balanced against the registers around them. Gates less
# than 400 um apart share a tap, named after the register tap nearest to it.
set gate_groups {}
foreach iterm $gates {
  lassign [location $iterm] x y
  set joined {}
  set others {}
  foreach group $gate_groups {
    set close 0
    foreach other $group {
      lassign [location $other] other_x other_y
      if {abs($x - $other_x) + abs($y - $other_y) < 400 * $dbu} { set close 1 }
    }
    if {$close} { lappend joined {*}$group } else { lappend others $group }
  }
  set gate_groups [linsert $others end [linsert $joined end $iterm]]
}
set gate_taps {}
foreach group $gate_groups {
  set position [centroid $group]
  set name [nearest $taps {*}$position]_gates
  for {set i 2} {[dict exists $gate_taps $name]} {incr i} {
    set name [nearest $taps {*}$position]_gates_$i
  }
  dict set gate_taps $name $position
  dict set tap_sinks $name $group
}
set taps [dict merge $taps $gate_taps]

# Trunk
# The root buffer sits at the clk pin, and the trunk runs north from it
# through the middle channel. At each tap's height a rib buffer on the
# trunk drives the rib to the tap buffer, whose net the tree builder takes
# over. A rib longer than 2 mm gets repeaters.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set halo [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]

# A buffer that would land on a macro or its halo goes to the nearest side
proc free_spot {x y} {
  upvar 1 macros boxes halo halo
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $halo}]
    set y0 [expr {$y0 - $halo}]
    set x1 [expr {$x1 + $halo}]
    set y1 [expr {$y1 + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

proc clock_buffer {name x y input} {
  upvar 1 block block buffer_master master macros macros halo halo
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[free_spot $x $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  return $net
}

set port_box [$clock_port getBBox]
set spine_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_net [clock_buffer clk_root $spine_x [[$block getCoreArea] yMin] $clock_net]
set trunk_nets [list $root_net]

set rib_step [expr {2000 * $dbu}]
set ::orontes_clock_taps {}
dict for {name position} $taps {
  lassign $position tap_x tap_y
  set net [clock_buffer clk_rib_$name $spine_x $tap_y $root_net]
  lappend trunk_nets $net
  set repeaters [expr {int(ceil(abs($tap_x - $spine_x) / double($rib_step))) - 1}]
  for {set i 1} {$i <= $repeaters} {incr i} {
    set x [expr {round($spine_x + ($tap_x - $spine_x) * $i / ($repeaters + 1.0))}]
    set net [clock_buffer clk_rib_${name}_$i $x $tap_y $net]
    lappend trunk_nets $net
  }
  set tap_net [clock_buffer clk_tap_$name $tap_x $tap_y $net]
  foreach iterm [dict get $tap_sinks $name] {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend ::orontes_clock_taps clk_tap_$name
  puts [format "pre_cts: tap %-16s at (%.0f, %.0f) um, %d sinks" $name \
    [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] [llength [dict get $tap_sinks $name]]]
}
puts "pre_cts: trunk of [llength $trunk_nets] nets"

# The trunk takes met3 and met4 (the flow's clock layers) at twice the
# spacing, which keeps neighbouring signals from coupling into its long wires.
create_ndr -name clock_trunk -spacing {met3 0.6 met4 0.6}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The tree builder takes over below the taps, under every clock gate but the
# SRAMs' and on the other clocks. A gated net gets a tree only if it is listed.
set tree_nets [lmap name $::orontes_clock_taps { string cat $name _net }]
set sram_gates [lmap entry $::orontes_sram_clock_pins { lindex $entry 2 }]
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {[$inst getName] in $sram_gates} continue
  if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend tree_nets [[$output getNet] getName] }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {$net ne $clock_net} { lappend tree_nets [$net getName] }
  }
}
if {![info exists ::env(CTS_ARGS)] || $::env(CTS_ARGS) eq ""} {
  utl::error FLW 926 "pre_cts: CTS_ARGS is empty, and the stock arguments would buffer the trunk again"
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets]}"
puts "pre_cts: the tree builder gets [llength $tree_nets] clock nets"
