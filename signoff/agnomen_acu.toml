include = "signoff/agnomen_acu.common.toml"
name = "agnomen_acu-$variant"
design = "designs/$variant.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/$variant/results/1_2_yosys.v"
odb = "build/$variant/results/6_final.odb"
gds = "build/$variant/results/6_final.gds"

