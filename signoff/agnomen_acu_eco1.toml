include = ["signoff/agnomen_acu.limits.toml", "signoff/agnomen_acu.common.toml"]
name = "agnomen_acu-eco1"
design = "designs/eco1.json"
patience = 4

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/agnomen_acu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# The patched sources and the ECO's database (make eco1)
[files]
synth = "build/eco1/results/1_2_yosys.v"
odb = "build/eco1/results/6_final.odb"
gds = "build/eco1/results/6_final.gds"

# The final revision's routed database is the start
[frozen]
start = "build/final/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 changes the syndrome unit's logic and the ID read data on the routed final revision, and nothing else may move"

# Targets from the gate list of flow/scripts/eco1.tcl: 14 new cells (2 for
# the fault kind, 1 for the select, 8 for the write side's used[2], 3 for
# store and drop; the ID bits only rewire 2 cells) and the 33 nets that it
# creates or reconnects. No repair is planned. The first gate list fed the
# select, reserve and drop cells from mismatch_ready and touched 34 nets.
# Derived again for the final revision with spares, whose synthesis is
# unchanged, and the same.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 14

[[goal]]
figure = "nets_rerouted"
max = 33

# The reserve's own logic, each broken once in the patched copy; the bench
# must fail on each (flood)
[[fault]]
patch = "tests/eco1/faults/cause5_holds_port.patch"
fails = "bench"

[[fault]]
patch = "tests/eco1/faults/cause5_sets_overflow.patch"
fails = "bench"

[[fault]]
patch = "tests/eco1/faults/cause6_unreserved.patch"
fails = "bench"
