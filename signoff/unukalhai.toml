include = "signoff/unukalhai.limits.toml"
name = "unukalhai-$variant"
design = "design.json"

[vars]
variant = "reva"

[files]
synth = "build/$variant/results/1_synth.v"
odb = "build/$variant/results/6_final.odb"
gds = "build/$variant/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
