# Base revision: the frozen RTL and the flow's database
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/orontes_tm/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/orontes_tm/base/6_final.odb"
gds = "build/flow/results/sky130hd/orontes_tm/base/6_final.gds"
