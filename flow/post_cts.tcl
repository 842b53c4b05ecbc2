# After the tree: SRAM clock pins onto the register tree, port budgets against
# the built tree, then timing repair

# Each SRAM clock pin gets a clock buffer of its own beside it, fed from the
# net that feeds the nearest leaf buffer of clk's register tree, so that the
# pin sits at the leaves' level of the tree (pins taken off in
# flow/pre_cts.tcl). A leaf buffer drives flip-flops (beside the tree
# builder's dummy loads), not clock gates, whose tree is shallower, and its
# chain of buffers and inverters reaches the clk port without a clock gate.
# Some pins lie hundreds of micrometres from any register, and the buffer
# keeps that wire off the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ungated_from_clk {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {![string match *buf* $master] && ![string match *inv* $master]} { return 0 }
    set inst $driver
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match *lclkp* [$master getName]]} { incr registers }
  }
  if {$registers > 0 && [ungated_from_clk $inst]} { lappend leaves $inst }
}
if {![llength $leaves]} { utl::error FLW 924 "post_cts: the clock tree has no ungated leaf buffers on clk" }
puts "post_cts: [llength $leaves] ungated leaf buffers on clk"

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set halo [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]
foreach entry $::orontes_sram_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]

  # The buffer goes just outside the macro's halo, on the pin's edge
  set macro_box [$inst getBBox]
  set x $pin_x
  set y $pin_y
  if {$pin_x - [$macro_box xMin] < 2 * $dbu} { set x [expr {[$macro_box xMin] - $halo - 4 * $dbu}] }
  if {[$macro_box xMax] - $pin_x < 2 * $dbu} { set x [expr {[$macro_box xMax] + $halo}] }
  if {$pin_y - [$macro_box yMin] < 2 * $dbu} { set y [expr {[$macro_box yMin] - $halo - 3 * $dbu}] }
  if {[$macro_box yMax] - $pin_y < 2 * $dbu} { set y [expr {[$macro_box yMax] + $halo}] }

  set name [string map {. _} "sram_clkbuf_${inst_name}_$pin_name"]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $iterm connect $net
  puts [format "post_cts: %s/%s by %s from %s, %.1f um from that leaf buffer" $inst_name $pin_name $name \
    [$parent getName] [expr {$best_distance / double($dbu)}]]
}
global_connect

# The SDC measures port delays from the registers' mean clock arrival once the
# tree exists, so it is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(ORONTES_SDC)
estimate_parasitics -placement

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)

source $::env(ORONTES_FLOW_DIR)/tie_padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
