# Lending revision: the base RTL with eco/lending_rule.patch (make eco-rtl),
# its synthesis (make eco-synth), and the ECO's database, made on the base's
# final database, repaired on its routes (scripts/eco_repair.tcl) and
# closed on their extraction (scripts/eco_closure.tcl)
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/results/sky130hd/orontes_tm/base/1_2_yosys.v"
odb = "build/eco/closure/6_final.odb"
gds = "build/eco/closure/6_final.gds"

# The register-side reset reaches the LEND_CTRL flops as data, through a
# two-flop tm_sync on clk (u_reg_core.u_cfg_reset_sync). The reset crossing in
# signoff/orontes_tm.toml names cfg_rst_n and takes that synchronizer as one of
# the chains that the port may reach, so it needs no entry of its own here.

# The macros, grid and clock tree of the base stay. The four LEND_CTRL flops
# and the two flops of the synchronizer that samples cfg_rst_n on clk are the
# only new clock sinks, on existing leaves of the clk tree.
[frozen]
start = "build/flow/results/sky130hd/orontes_tm/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5"]
except = [
  "u_reg_core.lend_strict[0]$_DFFE_PN0P_",
  "u_reg_core.lend_strict[1]$_DFFE_PN0P_",
  "u_reg_core.lend_strict[2]$_DFFE_PN0P_",
  "u_reg_core.lend_strict[3]$_DFFE_PN0P_",
  "u_reg_core.u_cfg_reset_sync.stage1$_DFF_PN1_",
  "u_reg_core.u_cfg_reset_sync.q$_DFF_PN1_",
]
reason = "the revision's four LEND_CTRL enable flops, and the two flops that synchronize cfg_rst_n into clk to clear them at a clk edge, are new sinks of the clk tree, joined to existing leaf buffers"

# The specification's budget for the change: at most 250 cells added or
# moved, new flops included
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 250
