include = ["signoff/agnomen_acu_160.limits.toml", "signoff/agnomen_acu.common.toml"]
name = "agnomen_acu_160"
design = "designs/grade160.json"
patience = 4

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/grade160.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/grade160_shift.sdc"]

# The grade's layout (make grade160). Equivalence is proved against revision
# 3's synthesized netlist (make eco2-synth), so that the grade's timing patch
# must keep every register and its function.
[files]
synth = "build/eco2/results/1_2_yosys.v"
odb = "build/grade160/results/6_final.odb"
gds = "build/grade160/results/6_final.gds"
