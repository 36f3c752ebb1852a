include = "signoff/ashlar_port.limits.toml"
design = "designs/ashlar_port.json"

[files]
synth = "build/ashlar_port/results/1_synth.v"
odb = "build/ashlar_port/results/6_final.odb"
gds = "build/ashlar_port/results/6_final.gds"
