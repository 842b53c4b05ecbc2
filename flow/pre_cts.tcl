# Before the tree: the SRAMs' clock pins leave the clock net
#
# The tree builder puts macro clock pins on a tree of their own, balanced
# against the registers' tree by delay buffers (run 8). The plan wants them on
# the register tree, so that an SRAM is clocked like the flops around it. The
# pins are taken off here and joined to the nearest leaf of the register tree
# after it is built (flow/post_cts.tcl).

source $::env(ORONTES_FLOW_DIR)/tie_padding.tcl

set ::orontes_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk0 clk1}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 921 "pre_cts: [$inst getName]/[[$iterm getMTerm] getName] has no net"
    }
    if {[$net getName] ne "clk"} {
      utl::error FLW 922 "pre_cts: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not clk"
    }
    lappend ::orontes_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if {[llength $::orontes_sram_clock_pins] != 20} {
  utl::error FLW 923 "pre_cts: [llength $::orontes_sram_clock_pins] SRAM clock pins, expected 20"
}
puts "pre_cts: [llength $::orontes_sram_clock_pins] SRAM clock pins taken off clk"
