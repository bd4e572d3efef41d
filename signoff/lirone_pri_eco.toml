include = ["signoff/lirone_pri.limits.toml", "signoff/lirone_pri.common.toml"]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/flow/results/asap7/lirone_pri/base/1_synth.v"
odb = "build/eco/final/lirone_pri.odb"
gds = "build/eco/final/lirone_pri.gds"
