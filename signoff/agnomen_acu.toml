include = ["signoff/agnomen_acu.limits.toml", "signoff/agnomen_acu.common.toml"]
name = "agnomen_acu-$variant"
design = "designs/$variant.json"
patience = 4

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/agnomen_acu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[vars]
variant = "base"

[files]
synth = "build/$variant/results/1_2_yosys.v"
odb = "build/$variant/results/6_final.odb"
gds = "build/$variant/results/6_final.gds"

