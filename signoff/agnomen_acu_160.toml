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

# A functional change planted in the grade's copy must fail the proof
# against revision 3. The copy is synthesized again and its netlist stands
# in for the layout, which equiv compares register by register.
[[fault]]
patch = "tests/grade160/faults/fixed_burst_length.patch"
build = "make synth REV=grade160 && cp build/grade160/results/1_synth.odb build/grade160/results/6_final.odb"
fails = "equiv"
