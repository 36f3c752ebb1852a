include = "signoff/ashlar_ipt.limits.toml"
design = "design.json"

[files]
synth = "build/ashlar_ipt/results/1_synth.v"
odb = "build/ashlar_ipt/results/6_final.odb"
gds = "build/ashlar_ipt/results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tests/models/fakeram7_2048x39.sv"]
