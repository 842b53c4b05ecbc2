# Global routing capacity
#
# The platform reserves 20% of every layer. Cell pins and the followpin rails
# take far more of met1, and met2 carries some of the pin access, so the
# detailed router finds less there than the global router counts; met3 and
# met4 run over the cells nearly free. With 0.35 on met2 (run 9) the middle
# channel north of the policer's mouth ran short of vertical tracks; with
# 0.25 (run 10) the overflow there fell to a few units. These adjustments are
# set here, not at the floorplan, because the placer would read them too.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

source $::env(ORONTES_FLOW_DIR)/tie_padding.tcl

# The tree builder gives the upper levels of each clock tree a non-default
# rule (double spacing). Where such a net crossed a congested tile the global
# router took the rule off and started its 30 iterations again, twice in
# run 9 and again in run 10's incremental routing after repair (GRT-0273),
# so the tree builder's rule comes off every clock net here. The trunk
# keeps its own rule (clock_trunk, flow/pre_cts.tcl).
set released 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {[$net getSigType] eq "CLOCK" && $rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "pre_grt: non-default rule taken off $released clock nets"

# The flow's incremental global routes (after repair and power recovery)
# pass no -allow_congestion and stop on the overflow that the first route
# was allowed to keep (GRT-0116, run 13), so every call of global_route
# allows it.
if {[info commands orontes_stock_global_route] eq ""} {
  rename global_route orontes_stock_global_route
  proc global_route {args} {
    if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
    uplevel 1 [list orontes_stock_global_route {*}$args]
  }
}
