# Revision pab_eco2 (scheduler priority, on pab_eco1), signed off inside its tree build/pab_eco2/tree
include = ["signoff/pab.limits.toml", "signoff/pab_power.toml", "signoff/pab_common.toml"]

[files]
synth = "build/pab/1_synth.v"
odb = "build/pab/final.odb"
gds = "build/pab/final.gds"

# Outputs
[[allow]]
what = "constant_output"
names = ["result_data[122]", "result_data[123]", "result_data[124]", "result_data[125]", "result_data[126]", "result_data[127]"]
reason = "reserved result bits, 0 in this revision"

# The final layout of pab_eco1, from which the revision starts
[frozen]
start = "../../pab_eco1/tree/build/pab/final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "the requirements freeze the ports, pins, pin order, outline and clock tree of the base for its functional ECOs"

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 250
