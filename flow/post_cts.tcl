# After the tree: lone registers and wide leaves, SRAM clock pins onto the
# register tree, taps balanced, port budgets against the built tree, repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]
set macros [macro_boxes $block *]

# Registers on branch nets
# The tree builder leaves a register that forms a cluster of its own on the
# branch net above the leaves, a leaf buffer's delay early. Each such
# register moves to the nearest leaf on the same branch, or gets a leaf
# buffer of its own where the branch has none.
proc branch_nets {net} {
  set found {}
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" && [[$inst getMaster] isSequential]} {
      lappend registers $iterm
      continue
    }
    if {$output eq "NULL"} { set output [$inst findITerm X] }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[$inst findITerm GCLK] eq "NULL"} { incr buffers }
    lappend found {*}[branch_nets [$output getNet]]
  }
  if {$buffers && [llength $registers]} { lappend found [list $net $registers] }
  return $found
}

# Buffer stages from a net down to the first register
proc buffer_depth {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} { return $depth }
      set output [[$iterm getInst] findITerm X]
      if {$next eq "" && $output ne "NULL" && [$output getNet] ne "NULL"} { set next [$output getNet] }
    }
    if {$next eq ""} { return $depth }
    set net $next
  }
  return $depth
}

set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set moved 0
set lone 0
foreach tap $::orontes_clock_taps {
  foreach entry [branch_nets [[[$block findInst $tap] findITerm X] getNet]] {
    lassign $entry net registers
    set leaves {}
    foreach iterm [$net getITerms] {
      set output [[$iterm getInst] findITerm X]
      if {![$iterm isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[buffer_depth [$output getNet]] == 0} { lappend leaves [$iterm getInst] }
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      if {$best ne ""} {
        $iterm connect [[$best findITerm X] getNet]
        incr moved
        continue
      }
      set name clkbuf_lone_$lone
      set buffer [odb::dbInst_create $block $leaf_master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block ${name}_net]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf_net
      $iterm connect $leaf_net
      incr lone
    }
  }
}
puts "post_cts: registers on branch nets: $moved moved to a leaf, $lone with a leaf buffer of their own"

# Wide leaves
# Where a tap holds only a few hundred flops, the tree builder does not
# cluster them and some leaves spread over 300 to 450 um, which took their
# flops' clock slew over 0.15 ns at tt. A leaf whose flops span more than
# 150 um (half-perimeter) is cut in two across its longer side, and the
# second half gets a leaf buffer of its own, fed like the first.
proc leaf_nets {net} {
  set found {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" && [[$inst getMaster] isSequential]} {
      incr registers
      continue
    }
    if {$output eq "NULL"} { set output [$inst findITerm X] }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[leaf_nets [$output getNet]]
    }
  }
  if {$registers} { lappend found $net }
  return $found
}

set split 0
foreach tap $::orontes_clock_taps {
  set nets [leaf_nets [[[$block findInst $tap] findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver ""
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isSequential]} {
        lappend registers [concat [[$iterm getInst] getLocation] [list $iterm]]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [llength $registers] < 2} continue
    set xs [lsort -integer [lmap entry $registers { lindex $entry 0 }]]
    set ys [lsort -integer [lmap entry $registers { lindex $entry 1 }]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$width + $height <= 150 * $dbu} continue

    set axis [expr {$width > $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $registers]
    set half [expr {[llength $sorted] / 2}]
    set name clkbuf_split_$split
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set x 0
    set y 0
    foreach entry [lrange $sorted $half end] {
      set x [expr {$x + [lindex $entry 0]}]
      set y [expr {$y + [lindex $entry 1]}]
    }
    set count [expr {[llength $sorted] - $half}]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    set second [odb::dbNet_create $block ${name}_net]
    $second setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm X] connect $second
    foreach entry [lrange $sorted $half end] {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $second
    }
    lappend nets $net $second
    incr split
  }
}
puts "post_cts: $split leaves split"

# SRAM clock pins
# Each SRAM port's clock gate is fed from the nearest register tap through
# as many stages as the tap's registers have below it, spread evenly from
# the tap to the pin. The gate and a clkbuf_8 after it are the last two
# stages, just outside the macro's halo on the pin's edge. The pin is then
# clocked about like the registers of that tap, no leaf net carries the
# long wire to a macro edge (pins on the macros' outer edges lie up to a
# millimetre from any register), and the pin gets the clock edge of a
# clkbuf_8, as in release 1.0, rather than the gate's slower one.
set feed_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set pin_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set sram_feeds {}
foreach entry $::orontes_sram_clock_pins {
  lassign $entry inst_name pin_name gate_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set gate [$block findInst $gate_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set macro_box [$inst getBBox]
  set x $pin_x
  set y $pin_y
  if {$pin_x - [$macro_box xMin] < 2 * $dbu} { set x [expr {[$macro_box xMin] - $halo - 12 * $dbu}] }
  if {[$macro_box xMax] - $pin_x < 2 * $dbu} { set x [expr {[$macro_box xMax] + $halo}] }
  if {$pin_y - [$macro_box yMin] < 2 * $dbu} { set y [expr {[$macro_box yMin] - $halo - 3 * $dbu}] }
  if {[$macro_box yMax] - $pin_y < 2 * $dbu} { set y [expr {[$macro_box yMax] + $halo}] }

  set best ""
  foreach tap $::orontes_clock_taps {
    if {[string match *_gates* $tap]} continue
    lassign [[$block findInst $tap] getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  lassign [[$block findInst $best] getLocation] tap_x tap_y
  set net [[[$block findInst $best] findITerm X] getNet]
  set depth [expr {max(2, [buffer_depth $net])}]
  set name [string map {. _} "sram_clkbuf_${inst_name}_$pin_name"]
  set first [$gate findITerm CLK]
  for {set i 0} {$i < $depth - 2} {incr i} {
    set buffer [odb::dbInst_create $block $feed_master ${name}_$i]
    set fraction [expr {($i + 1.0) / ($depth - 1)}]
    $buffer setLocation {*}[free_spot [expr {round($tap_x + ($x - $tap_x) * $fraction)}] \
      [expr {round($tap_y + ($y - $tap_y) * $fraction)}]]
    $buffer setPlacementStatus PLACED
    if {$i == 0} { set first [$buffer findITerm A] }
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block [$buffer getName]_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $net

  set gated_net [$iterm getNet]
  set buffer [odb::dbInst_create $block $pin_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $gated_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  lappend sram_feeds [list $iterm $first]
  puts [format "post_cts: %s/%s from %s through %d stages, %.0f um" $inst_name $pin_name $best $depth \
    [expr {$best_distance / double($dbu)}]]
}
global_connect

# Shared gate enables
# Synthesis merges the enable logic of ports that are always used together,
# and once the gates stand at their pins one OR can drive gates up to
# 1.4 mm apart (run 42: pol_mem1's enable ran 1.3 mm west to the OR beside
# pol_mem0 and 1.3 mm back). Every gate but the one nearest the shared
# driver gets its own copy of the driver beside it, unless repair has
# already split the net with buffers. An inverter in front of
# the driver is copied too, and each copy takes its input from the net
# ahead of any repair buffers, so that the copy hears the logic directly.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc ahead_of_buffers {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sky130_fd_sc_hd__buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc copy_cell {original name x y} {
  upvar 1 block block
  set copy [odb::dbInst_create $block [$original getMaster] $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach iterm [$original getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [ahead_of_buffers [$iterm getNet]]
    set driver [net_driver $net]
    set master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[string match sky130_fd_sc_hd__inv_* $master]} {
      set inverter [copy_cell [$driver getInst] ${name}_inv_[[$iterm getMTerm] getName] $x $y]
      set net [odb::dbNet_create $block [$inverter getName]_net]
      [$inverter findITerm Y] connect $net
    }
    [$copy findITerm [[$iterm getMTerm] getName]] connect $net
  }
  return $copy
}

set copies 0
set shared [dict create]
foreach entry $::orontes_sram_clock_pins {
  set gate [$block findInst [lindex $entry 2]]
  dict lappend shared [[[$gate findITerm GATE] getNet] getName] $gate
}
dict for {net_name gates} $shared {
  if {[llength $gates] < 2} continue
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} {
    utl::error FLW 924 "post_cts: shared gate enable $net_name has no logic driver"
  }
  if {[string match sky130_fd_sc_hd__buf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set by_distance {}
  foreach gate $gates {
    lassign [$gate getLocation] x y
    lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $gate]
  }
  foreach item [lrange [lsort -integer -index 0 $by_distance] 1 end] {
    set gate [lindex $item 1]
    lassign [$gate getLocation] x y
    set copy [copy_cell [$driver getInst] gate_enable_copy_$copies {*}[free_spot $x $y]]
    set copy_net [odb::dbNet_create $block [$copy getName]_net]
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    [$gate findITerm GATE] disconnect
    [$gate findITerm GATE] connect $copy_net
    puts [format "post_cts: %s enabled by a copy of %s (%s), %.0f um from it" [$gate getName] \
      [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [expr {[lindex $item 0] / double($dbu)}]]
    incr copies
  }
}
puts "post_cts: $copies gate enable drivers copied"
global_connect

# Tap balance
# The tree builder balances the registers below each tap, but not one tap
# against another, nor the gated registers against the free ones, nor the
# SRAM pins against either. We measure the mean arrival of the registers
# below each tap and of each SRAM pin at the slow corner, and put clock
# delay cells in front of the early taps and SRAM feeds, in two rounds.
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} {
      if {[$master isSequential]} {
        lappend found $inst
        continue
      }
      set output [$inst findITerm X]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[registers_below [$output getNet]]
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delays at the slow corner, each cell driving a clock buffer
set ::delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.92
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.58
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.43
  sky130_fd_sc_hd__clkbuf_2 0.21
}

# The cell whose delay is closest to the gap, if it is closer than none
proc delay_cell {gap} {
  set best {}
  set best_error [expr {abs($gap)}]
  foreach {cell delay} $::delay_cells {
    if {abs($gap - $delay) < $best_error} {
      set best [list $cell $delay]
      set best_error [expr {abs($gap - $delay)}]
    }
  }
  return $best
}

# Delay cells in front of the input pin that come closest to the gap. Where
# an earlier round overshot, the delay cell next to the pin becomes the size
# that comes closest.
proc pad {input gap} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$gap < 0 && $driver ne "" && [string match clk_delay_* [$driver getName]]} {
    set present [dict get $::delay_cells [[$driver getMaster] getName]]
    set choice [delay_cell [expr {$gap + $present}]]
    if {[llength $choice] && abs($gap + $present - [lindex $choice 1]) < abs($gap)} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $choice 0]]
    }
    return
  }
  while {[llength [set choice [delay_cell $gap]]]} {
    lassign $choice cell delay
    set index 0
    while {[$block findInst clk_delay_$index] ne "NULL"} { incr index }
    set name clk_delay_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation {*}[[$input getInst] getLocation]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$input getNet]
    $input disconnect
    [$inst findITerm X] connect $net
    $input connect $net
    set gap [expr {$gap - $delay}]
  }
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [sta::sta_to_db_inst [get_cells -of_objects $pin]] $pin
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A clock gate is balanced on its own, at its clock pin
proc gates_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      lappend found $inst
    } elseif {[$inst findITerm X] ne "NULL" && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend found {*}[gates_below [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

set balanced {}
foreach tap $::orontes_clock_taps {
  set inst [$block findInst $tap]
  set items [list $inst A X]
  if {[string match *_gates* $tap]} {
    set items {}
    foreach gate [gates_below [[$inst findITerm X] getNet]] {
      lappend items $gate CLK GCLK
    }
  }
  foreach {item input output} $items {
    set pins [lmap register [registers_below [[$item findITerm $output] getNet]] { dict get $clock_pins $register }]
    if {![llength $pins]} { utl::error FLW 927 "post_cts: no register below [$item getName]" }
    lappend balanced [list [$item getName] [$item findITerm $input] $pins]
  }
}
foreach entry $sram_feeds {
  lassign $entry iterm input
  foreach pin [get_pins -of_objects [get_cells -of_objects [dict get $clock_pins [$iterm getInst]]]] {
    if {[get_property $pin lib_pin_name] eq [[$iterm getMTerm] getName]} break
  }
  lappend balanced [list [get_full_name $pin] $input [list $pin]]
}

# Taps and gates first, then the SRAM feeds below the taps. Arrivals are
# read afresh after each round, since they follow a netlist edit only once
# the parasitics are estimated again.
set before [lmap entry $balanced { mean_arrival [lindex $entry 2] }]
set latest [tcl::mathfunc::max {*}[lrange $before 0 end-[llength $sram_feeds]]]
set taps_and_gates [lrange $balanced 0 end-[llength $sram_feeds]]
set srams [lrange $balanced end-[expr {[llength $sram_feeds] - 1}] end]
foreach group [list $taps_and_gates $taps_and_gates $srams $srams] {
  set gaps [lmap entry $group { expr {$latest - [mean_arrival [lindex $entry 2]]} }]
  foreach entry $group gap $gaps {
    pad [lindex $entry 1] $gap
  }
  estimate_parasitics -placement
}
foreach entry $balanced arrival $before {
  lassign $entry name input pins
  puts [format "post_cts: %-44s %5d sinks, mean arrival %.3f ns, %.3f ns after delay cells" \
    $name [llength $pins] $arrival [mean_arrival $pins]]
}
set cells [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] clk_delay_*]]
puts [format "post_cts: %d delay cells, balanced to %.3f ns" $cells $latest]

# The SDC measures port delays from the registers' mean clock arrival once the
# tree exists, so it is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(ORONTES_SDC)
estimate_parasitics -placement

# No buffer is removed, so that the SRAM pins keep theirs (flow/sram_buffers.tcl)
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -skip_buffer_removal

source $::env(ORONTES_FLOW_DIR)/tie_padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
