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
