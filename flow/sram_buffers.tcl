# A buffer at every live SRAM signal pin
#
# The SRAM pins carry only the small antenna gate area of their run-time
# LEF, so a long net into one broke the antenna rule even with a dozen
# diodes on it, and the diodes then broke the slew limit (run 18: 25 of the
# 100 antenna pins, 35 diodes on one net). A read output that drove its
# loads directly went over its own 27.6 fF limit. Each pin therefore gets a
# buffer just outside the macro's halo, which takes the long wire and any
# diodes on a standard-cell gate. The buffers are placed here, after global
# placement, so that the placer does not pull them towards the logic.
# Timing repair keeps every buffer (SKIP_BUFFER_REMOVAL in flow/config.mk);
# a dont_touch on them would also stop repair of the nets that drive them
# (RSZ-3006).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set input_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set output_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set gap [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]

proc is_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set inputs 0
set outputs 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]

  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name in {clk0 clk1}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [is_tied $net]} continue

    # Outside the halo, on the pin's edge
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x - [$macro_box xMin] < 2 * $dbu} { set x [expr {[$macro_box xMin] - $gap - 3 * $dbu}] }
    if {[$macro_box xMax] - $x < 2 * $dbu} { set x [expr {[$macro_box xMax] + $gap}] }
    if {$y - [$macro_box yMin] < 2 * $dbu} { set y [expr {[$macro_box yMin] - $gap - 3 * $dbu}] }
    if {[$macro_box yMax] - $y < 2 * $dbu} { set y [expr {[$macro_box yMax] + $gap}] }

    set name [string map {. _ [ _ ] _} "sram_buffer_[$macro getName]_$pin_name"]
    set pin_net [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $pin_net
    if {[$iterm isInputSignal]} {
      set buffer [odb::dbInst_create $block $input_master $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
      incr inputs
    } else {
      set buffer [odb::dbInst_create $block $output_master $name]
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
      incr outputs
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
global_connect

if {$inputs == 0 || $outputs == 0} {
  utl::error FLW 931 "sram_buffers: $inputs input and $outputs output buffers"
}
puts "sram_buffers: $inputs input and $outputs output buffers at the SRAM pins"
