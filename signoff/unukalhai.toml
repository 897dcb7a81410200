include = "signoff/unukalhai.limits.toml"
name = "unukalhai-$variant"
design = "design.json"

[vars]
variant = "reva"

[files]
synth = "build/$variant/results/1_2_yosys.v"
odb = "build/$variant/results/6_final.odb"
gds = "build/$variant/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func", "shift"]
output_ns = [0.0, 8.5]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 12.7]
output_ns = [0.0, 12.7]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]
