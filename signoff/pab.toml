include = ["signoff/pab.limits.toml", "signoff/pab_power.toml", "signoff/pab_common.toml"]

[files]
synth = "build/pab/1_synth.v"
odb = "build/pab/final.odb"
gds = "build/pab/final.gds"

# Outputs
[[allow]]
what = "constant_output"
names = ["result_data[120]", "result_data[121]", "result_data[122]", "result_data[123]", "result_data[124]", "result_data[125]", "result_data[126]", "result_data[127]"]
reason = "reserved result bits: the two reject flags of peak qualification and six spare bits, 0 in this revision"

