include = ["signoff/unukalhai.limits.toml", "signoff/unukalhai.common.toml"]
name = "unukalhai-$variant"
design = "design.json"

[vars]
variant = "reva"

[files]
synth = "build/$variant/results/1_2_yosys.v"
odb = "build/$variant/results/6_final.odb"
gds = "build/$variant/results/6_final.gds"

[[rebuilt]]
committed = "views/$variant/unukalhai.lef"
built = "build/views/$variant/unukalhai.lef"

[[rebuilt]]
committed = "views/$variant/unukalhai_*.lib"
built = "build/views/$variant/unukalhai_*.lib"
