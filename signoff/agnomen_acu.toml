include = "signoff/agnomen_acu.limits.toml"
name = "agnomen_acu-$variant"
design = "designs/$variant.json"

[vars]
variant = "base"

[files]
synth = "build/$variant/results/1_2_yosys.v"
odb = "build/$variant/results/6_final.odb"
gds = "build/$variant/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
